# ----------------------------------------------------------------------------
# tools.mk : how each step of the flow is invoked
# ----------------------------------------------------------------------------

THREADS        ?= 8
EQCHECK_WALL_S ?= 1800

# Synthesis by gatesyn
# $(1) output folder, $(2) 1 to keep the hierarchy for a count by unit
define run_synthesis
	DESIGN_TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) SYNTH_BY_UNIT=$(2) \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1
endef

# Layout stages by laypnr, which runs the OpenROAD scripts of flow/
# $(1) stage script, $(2) log file
define run_layout
	FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_THREADS=$(THREADS) FLOW_GRADE=$(GRADE) \
	laypnr -exit $(1) > $(2) 2>&1
endef

# Equivalence of the placed netlist with the RTL by eqcheck
# The reference is the RTL without the scan outputs; the placed netlist
# loses them too, scan_en is held at 0, and the two clocks are compared
# without the glitch and crossing rule, which eqcheck applies to one clock.
# Both designs start from both resets held for 48 core cycles, longer than
# the register bridge's 40-cycle reset hold, since the flops without a
# reset (synchronizers, data registers) may power up in any state. The
# reference's undefined values (reads past the end of the slot arrays) may
# take any value. eqcheck refuses links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level below.
EQ_DIR := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/eqcheck

define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/impl
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(EQ_DIR)/ref/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(THREADS) EQ_NETLIST=$(EQ_DIR)/impl/impl.v \
	laypnr -exit tools/eq_netlist.tcl > $(EQ_DIR)/impl.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/impl/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	    "  - ['impl/impl.v', 'ref/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	    "mode: reset" \
	    "reset: {rst_n: 0, ring_rst_n: 0}" \
	    "reset_cycles: 48" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'ring_clk']" \
	    "constants: {scan_en: 0}" \
	    "control_rule: off" \
	    "hints: ['impl/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQCHECK_WALL_S)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h Verdict run.log; exit $$status; }
endef
