# ----------------------------------------------------------------------------
# Makefile : synthesis, layout stages and checks of djembe_ptw
# ----------------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow

TOP        := djembe_ptw
BUILD      := build
SYNTH_DIR  := $(BUILD)/synth
UNITS_DIR  := $(BUILD)/synth_units
FLOW_DIR   := $(BUILD)/flow
CHECK_DIR  := $(BUILD)/check
CONFIG     := signoff/$(TOP).toml

comma      := ,
space      := $(subst ,, )

RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES  := $(wildcard constraints/*.sdc)
SLOW_LIBS  := $(shell printf 'source flow/kit.tcl\nputs $$libs(slow)\n' | tclsh)
KIT_LEFS   := $(shell printf 'source flow/kit.tcl\nputs [concat $$tech_lef $$cell_lefs $$macro_lefs]\n' | tclsh)
KIT_GDS    := $(shell printf 'source flow/kit.tcl\nputs $$cell_gds\n' | tclsh)

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Each step leaves a stamp named by a hash of its inputs and of the step
# before it, so a step is redone when what it reads changes, whatever the
# file dates say.
digest = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-16)
chain  = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)

SYNTH_HASH     := $(call digest,$(RTL_FILES) $(SDC_FILES) flow/kit.tcl tools/synth.tcl tools/tools.mk)
FLOORPLAN_HASH := $(call chain,$(SYNTH_HASH),flow/common.tcl flow/floorplan.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl flow/bumps.tcl)
PLACE_HASH     := $(call chain,$(FLOORPLAN_HASH),flow/place.tcl flow/scan_stitch.tcl flow/place_detail.tcl flow/report_place.tcl)
EQCHECK_HASH   := $(call chain,$(PLACE_HASH),tools/eq_netlist.tcl)
CTS_HASH       := $(call chain,$(PLACE_HASH),flow/cts.tcl flow/cts_repair.tcl)
ROUTE_HASH     := $(call chain,$(CTS_HASH),flow/global_route.tcl flow/detail_route.tcl)
FINAL_HASH     := $(call chain,$(ROUTE_HASH),flow/fill.tcl flow/gds.py)

SYNTH_STAMP     := $(SYNTH_DIR)/done.$(SYNTH_HASH)
UNITS_STAMP     := $(UNITS_DIR)/done.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(FLOW_DIR)/floorplan.$(FLOORPLAN_HASH)
PLACE_STAMP     := $(FLOW_DIR)/place.$(PLACE_HASH)
EQCHECK_STAMP   := $(FLOW_DIR)/eqcheck.$(EQCHECK_HASH)
CTS_STAMP       := $(FLOW_DIR)/cts.$(CTS_HASH)
ROUTE_STAMP     := $(FLOW_DIR)/route.$(ROUTE_HASH)
FINAL_STAMP     := $(FLOW_DIR)/final.$(FINAL_HASH)

PLACED_DEF      := $(FLOW_DIR)/3_3_place.def
LOG_DIR         := $(FLOW_DIR)/logs

.PHONY: all synth units floorplan place cts route final check-floorplan check-floorplan-fails early eqcheck picture bumps ci clean

all: final

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/done.*
	$(call run_synthesis,$(SYNTH_DIR),0)
	touch $@

# Cell count by unit, from a build that keeps the hierarchy
units: $(UNITS_STAMP)
	cat $(UNITS_DIR)/cells.txt

$(UNITS_STAMP):
	mkdir -p $(UNITS_DIR)
	rm -f $(UNITS_DIR)/done.*
	$(call run_synthesis,$(UNITS_DIR),1)
	touch $@

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	mkdir -p $(LOG_DIR)
	rm -f $(FLOW_DIR)/floorplan.* $(FLOW_DIR)/place.* $(FLOW_DIR)/eqcheck.* $(FLOW_DIR)/cts.* $(FLOW_DIR)/route.* $(FLOW_DIR)/final.*
	$(call run_layout,flow/floorplan.tcl,$(LOG_DIR)/2_1_floorplan.log)
	$(call run_layout,flow/pins.tcl,$(LOG_DIR)/2_2_pins.log)
	$(call run_layout,flow/grid.tcl,$(LOG_DIR)/2_3_grid.log)
	$(call run_layout,flow/bumps.tcl,$(LOG_DIR)/2_3_bumps.log)
	$(call run_layout,flow/scan_swap.tcl,$(LOG_DIR)/2_4_scan_swap.log)
	touch $@

# The bump feed points follow the outline: copy them into the sign-off
# configuration after the outline changes.
bumps: $(FLOORPLAN_STAMP)
	cp $(FLOW_DIR)/$(TOP).bumps.toml signoff/$(TOP).bumps.toml

# ----------------------------------------------------------------------------
# Placement, scan chains and placed timing
# ----------------------------------------------------------------------------

place: $(PLACE_STAMP)

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(FLOW_DIR)/place.* $(FLOW_DIR)/eqcheck.* $(FLOW_DIR)/cts.* $(FLOW_DIR)/route.* $(FLOW_DIR)/final.*
	$(call run_layout,flow/place.tcl,$(LOG_DIR)/3_1_global_place.log)
	$(call run_layout,flow/scan_stitch.tcl,$(LOG_DIR)/3_2_scan_stitch.log)
	$(call run_layout,flow/place_detail.tcl,$(LOG_DIR)/3_3_place.log)
	FLOW_MODE=func  $(call run_layout,flow/report_place.tcl,$(LOG_DIR)/3_4_report_func.log)
	FLOW_MODE=shift $(call run_layout,flow/report_place.tcl,$(LOG_DIR)/3_4_report_shift.log)
	cat $(FLOW_DIR)/reports/place_func.txt $(FLOW_DIR)/reports/place_shift.txt
	touch $@

# ----------------------------------------------------------------------------
# Clock tree, routing and the final layout
# ----------------------------------------------------------------------------

cts: $(CTS_STAMP)

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(FLOW_DIR)/cts.* $(FLOW_DIR)/route.* $(FLOW_DIR)/final.*
	$(call run_layout,flow/cts.tcl,$(LOG_DIR)/4_1_cts.log)
	$(call run_layout,flow/cts_repair.tcl,$(LOG_DIR)/4_2_cts_repair.log)
	grep -h "^worst slack\|^tns" $(LOG_DIR)/4_2_cts_repair.log
	touch $@

route: $(ROUTE_STAMP)

$(ROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(FLOW_DIR)/route.* $(FLOW_DIR)/final.*
	$(call run_layout,flow/global_route.tcl,$(LOG_DIR)/5_1_global_route.log)
	$(call run_layout,flow/detail_route.tcl,$(LOG_DIR)/5_2_route.log)
	grep -h "^worst slack\|^tns\|GRT-9038\|violations are left" $(LOG_DIR)/5_1_global_route.log $(LOG_DIR)/5_2_route.log
	touch $@

final: $(FINAL_STAMP)

$(FINAL_STAMP): | $(ROUTE_STAMP)
	rm -f $(FLOW_DIR)/final.*
	$(call run_layout,flow/fill.tcl,$(LOG_DIR)/6_1_fill.log)
	klayout -zz -r flow/gds.py \
	    -rd def_path=$(FLOW_DIR)/6_final.def -rd gds_path=$(FLOW_DIR)/6_final.gds \
	    -rd "lef_list=$(KIT_LEFS)" -rd "gds_list=$(KIT_GDS)" \
	    -rd lyt_path=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(LOG_DIR)/6_2_gds.log 2>&1
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

FLOORPLAN_CHECK = CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/2_1_floorplan.def CHECK_PLACED_DEF=$(1) \
                  openroad -no_init -exit checks/floorplan_check.tcl

check-floorplan: | $(PLACE_STAMP)
	$(call FLOORPLAN_CHECK,$(PLACED_DEF))

# The check must reject a placed design with a macro turned, its halo
# filled and a pin on the south edge.
check-floorplan-fails: | $(PLACE_STAMP)
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/bad_floorplan.sed $(PLACED_DEF) > $(CHECK_DIR)/bad_floorplan.def
	if $(call FLOORPLAN_CHECK,$(CHECK_DIR)/bad_floorplan.def) > $(CHECK_DIR)/bad_floorplan.log 2>&1; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	    grep -E '^(FAIL|[0-9]+ passed)' $(CHECK_DIR)/bad_floorplan.log; \
	    echo "floorplan check rejects the bad floorplan, as it must"; \
	fi

early: | $(PLACE_STAMP)
	signoff run $(CONFIG) --early $(PLACED_DEF)

eqcheck: $(EQCHECK_STAMP)

$(EQCHECK_STAMP): | $(PLACE_STAMP)
	rm -f $(FLOW_DIR)/eqcheck.*
	$(run_eqcheck)
	touch $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

picture: | $(PLACE_STAMP)
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=runs/$(TOP)_place.png PICTURE_WIDTH=1000 \
	    openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: check-floorplan check-floorplan-fails early eqcheck

clean:
	rm -rf $(SYNTH_DIR) $(UNITS_DIR) $(FLOW_DIR) $(CHECK_DIR) $(BUILD)/eqcheck
