// ----------------------------------------------------------------------------
// fakeram_256x128.sv : behavioural model of the 256 x 128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  logic         read_last;

  // Power-up contents
  initial begin
    for (int word = 0; word < 256; word++) begin
      memory[word] = {$urandom, $urandom, $urandom, $urandom};
    end
    rd_out    = {$urandom, $urandom, $urandom, $urandom};
    read_last = 1'b0;
  end

  // Write replaces the word
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data holds for one cycle only; the cycle after it reads as noise
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else if (read_last) begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
    read_last <= ce_in && !we_in;
  end

endmodule
