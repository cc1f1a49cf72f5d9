# ----------------------------------------------------------------------------
# eco.mk : tool calls of the revisions built on the routed base
# ----------------------------------------------------------------------------

# Layout scripts of a revision by laypnr
# $(1) revision folder, $(2) stage script, $(3) log file, $(4) further
# environment of the script
define run_eco_layout
	FLOW_BUILD=$(1)/flow FLOW_THREADS=$(THREADS) $(4) laypnr -exit $(2) > $(3) 2>&1
endef

# Equivalence of a revision's routed netlist with its RTL by eqcheck
# As run_equivalence for the base, on the revision's sources and final
# netlist. The hints lead from the RTL through the stages of the revision's
# synthesis to its netlist, which the edit was proved equal to register by
# register; its registers take the base's names where the edit kept a base
# flop under another form suffix. eqcheck refuses links, so it runs in the
# real folder.
# $(1) revision folder, $(2) RTL files, $(3) real path of the proof folder
define run_eco_equivalence
	rm -rf $(3) && mkdir -p $(3)/ref $(3)/impl
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(3)/ref/ref.v $(2) > $(3)/ref.log 2>&1
	$(call run_eco_layout,$(1),flow/eco_netlist.tcl,$(3)/impl.log,ECO_NETLIST=$(3)/impl/impl.v)
	cp -r $(1)/synth/stages $(3)/impl/stages
	cp $(1)/synth/$(TOP).v $(3)/impl/stages/synth.v
	python3 flow/rename_registers.py $(1)/edit/register_names.txt $$(ls $(3)/impl/stages/*.v $(3)/impl/stages/*.txt $(3)/impl/stages/*.tsv 2>/dev/null)
	sed -i 's/^guide \(.*\)$$/middle synth synth.v $(TOP)\nguide \1 synth/' $(3)/impl/stages/hints.lec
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
	    "log_file: 'eqcheck.log'" > $(3)/job.yaml
	cd $(3) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h Verdict run.log; exit $$status; }
endef
