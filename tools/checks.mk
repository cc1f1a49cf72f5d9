# ----------------------------------------------------------------------------
# checks.mk : simulator runs of the project's own gate-level checks
# ----------------------------------------------------------------------------

CHECK_SIM_THREADS ?= 4
CHECK_SIM_SEED    ?= 1
CHECK_SIM_MODELS  := sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_L.sv

# Cell library of every flavour, written for each run
# $(1) run folder
define write_cell_models
	mkdir -p $(1)
	tclsh checks/cell_models.tcl $(1)/cells.v sim/ICGx1_ASAP7_75t_L.sv > $(1)/cell_models.log
endef

# Four-state run of a netlist from unknown state through both resets by
# poppy. Only a run that prints its verdict line as a pass passes.
# $(1) run folder, $(2) netlist
define run_xprop
	$(call write_cell_models,$(1))
	poppy sim --top xprop_tb -nospecify --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
	    --seed $(CHECK_SIM_SEED) checks/xprop_tb.sv $(CHECK_SIM_MODELS) $(1)/cells.v $(2) \
	    > $(1)/xprop.log 2>&1; status=$$?; \
	grep -E '^(cycle|ring cycle|fe_req_ready first|unknown bits|xprop_)' $(1)/xprop.log; \
	grep -q '^xprop_unknown_samples 0 .* pass$$' $(1)/xprop.log && exit $$status; exit 1
endef

# Scan shift through every chain of a routed netlist by poppy, with the
# chain lengths and clocks of the layout's scan report
# $(1) run folder, $(2) netlist, $(3) scan report
define run_scan_shift
	$(call write_cell_models,$(1))
	poppy sim --top scan_tb -nospecify --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
	    --seed $(CHECK_SIM_SEED) checks/scan_tb.sv $(CHECK_SIM_MODELS) $(1)/cells.v $(2) \
	    $$(awk '{ printf "+length%d=%d +clock%d=%s ", $$1, $$3, $$1, $$2 }' $(3)) \
	    > $(1)/scan.log 2>&1; status=$$?; \
	grep -E '^(chain|scan_chains)' $(1)/scan.log; \
	grep -q '^scan_chains_failed 0 .* pass$$' $(1)/scan.log && exit $$status; exit 1
endef
