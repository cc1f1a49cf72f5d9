// ----------------------------------------------------------------------------
// vt_mix_slvt_heavy.v : netlist with half its cells in SLVT
// ----------------------------------------------------------------------------

module vt_mix_slvt_heavy (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire q
);

  wire sum;
  wire sum_buffered;
  wire q_n;

  XOR2xp5_ASAP7_75t_SL u_sum (.A(a), .B(b), .Y(sum));
  BUFx2_ASAP7_75t_SL u_buffer (.A(sum), .Y(sum_buffered));
  DFFHQNx1_ASAP7_75t_L u_register (.CLK(clk), .D(sum_buffered), .QN(q_n));
  INVx1_ASAP7_75t_R u_output (.A(q_n), .Y(q));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_R u_fill ();

endmodule
