# ----------------------------------------------------------------------------
# Makefile : synthesis, layout stages and checks of djembe_ptw
# ----------------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow

TOP        := djembe_ptw

# Speed grades and derivatives
# The 900 MHz grade and its revisions build in build/. Another grade or a
# derivative, named by GRADE (make GRADE=g1000 ..., make GRADE=compact ...),
# builds the base revision's function in a folder of its own, from its own
# design description, mode constraints, flow settings and sign-off
# configuration. A derivative lays out the base's synthesized netlist.
GRADE      ?=
ifeq ($(GRADE),)
BUILD      := build
DESIGN     := design.json
NAME       := $(TOP)
REVISIONS  := eco1 eco2
else
BUILD      := build/$(GRADE)
DESIGN     := design_$(GRADE).json
NAME       := $(TOP)_$(GRADE)
REVISIONS  :=
endif
GRADES          := g1000
DERIVATIVES     := compact
VARIANTS        := $(GRADES) $(DERIVATIVES)
DERIVATIVE      := $(filter $(GRADE),$(DERIVATIVES))
MODE_SUFFIX     := $(if $(GRADE),_$(GRADE))
FUNC_SDC        := constraints/func$(MODE_SUFFIX).sdc
GRADE_SETTINGS  := $(wildcard flow/settings$(MODE_SUFFIX).tcl)
CONFIG     := signoff/$(NAME).toml

# Form of the hold calls
# missed  every hold call repairs only the ends under its margin, the delay
#         cells are free only inside a hold call, and the stages that change
#         cells or wires after their last hold call check hold on a fresh
#         extraction
# padded  release 1.6's calls, which also pad ends that meet the margin
# The revisions take the base's form.
HOLD_FORM_BASE    := missed
HOLD_FORM_g1000   := missed
HOLD_FORM_compact := missed
HOLD_FORM         := $(if $(GRADE),$(HOLD_FORM_$(GRADE)),$(HOLD_FORM_BASE))
export FLOW_HOLD_FORM := $(HOLD_FORM)

SYNTH_DIR  := $(if $(DERIVATIVE),build/synth,$(BUILD)/synth)
UNITS_DIR  := $(BUILD)/synth_units
FLOW_DIR   := $(BUILD)/flow
CHECK_DIR  := $(BUILD)/check

comma      := ,
space      := $(subst ,, )

RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC_FILES  := $(wildcard constraints/*.sdc)
SLOW_LIBS  := $(shell printf 'source flow/kit.tcl\nputs $$libs(slow)\n' | tclsh)
KIT_LEFS   := $(shell printf 'source flow/kit.tcl\nputs [concat $$tech_lef $$cell_lefs $$macro_lefs]\n' | tclsh)
KIT_GDS    := $(shell printf 'source flow/kit.tcl\nputs $$cell_gds\n' | tclsh)

include tools/tools.mk
include tools/checks.mk
-include tools/eco.mk tools/handoff.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Each step leaves a stamp named by a hash of its inputs and of the step
# before it, so a step is redone when what it reads changes, whatever the
# file dates say.
digest = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-16)
chain  = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)

SYNTH_HASH     := $(call digest,$(RTL_FILES) $(SDC_FILES) flow/kit.tcl tools/synth.tcl tools/tools.mk)
PIN_ORDER_DEF  := $(if $(DERIVATIVE),build/flow/2_2_pins.def)
FLOORPLAN_HASH := $(call chain,$(SYNTH_HASH),flow/common.tcl $(GRADE_SETTINGS) flow/floorplan.tcl flow/pins.tcl flow/pins_ordered.tcl flow/grid.tcl flow/scan_swap.tcl flow/bumps.tcl $(PIN_ORDER_DEF))
PLACE_HASH     := $(call chain,$(FLOORPLAN_HASH),flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_detail.tcl flow/report_place.tcl)
EQUIV_HASH   := $(call chain,$(PLACE_HASH),tools/eq_netlist.tcl)
TREE_HASH      := $(call chain,$(PLACE_HASH),flow/cts.tcl flow/scan_order.tcl)
CTS_HASH       := $(call chain,$(TREE_HASH) hold:$(HOLD_FORM),flow/cts_repair.tcl flow/hold.tcl flow/kept_nets.tcl tools/hold.tcl)
ROUTE_HASH     := $(call chain,$(CTS_HASH),flow/global_route.tcl flow/detail_route.tcl flow/route_repair.tcl flow/hold_check.tcl)
FINAL_HASH     := $(call chain,$(ROUTE_HASH),flow/fill.tcl flow/gds.py)
REPAIR_HASH    := $(call chain,$(FINAL_HASH),flow/clock_repair.tcl flow/hold_check.tcl)

SYNTH_STAMP     := $(SYNTH_DIR)/done.$(SYNTH_HASH)
UNITS_STAMP     := $(UNITS_DIR)/done.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(FLOW_DIR)/floorplan.$(FLOORPLAN_HASH)
PLACE_STAMP     := $(FLOW_DIR)/place.$(PLACE_HASH)
EQUIV_STAMP   := $(FLOW_DIR)/equivalence.$(EQUIV_HASH)
TREE_STAMP      := $(FLOW_DIR)/tree.$(TREE_HASH)
CTS_STAMP       := $(FLOW_DIR)/cts.$(CTS_HASH)
ROUTE_STAMP     := $(FLOW_DIR)/route.$(ROUTE_HASH)
FINAL_STAMP     := $(FLOW_DIR)/final.$(FINAL_HASH)
REPAIR_STAMP    := $(FLOW_DIR)/repair.$(REPAIR_HASH)

# Released layout
# The base and each speed grade carry the clock-path transition limit from
# a repair stage on their final routed database, which keeps its own files.
# A derivative's tree is built to the limit and is released as routed.
CLOCK_REPAIR    := $(if $(DERIVATIVE),,yes)
RELEASE_STEM    := $(if $(CLOCK_REPAIR),7_clock_repair,6_final)
LAYOUT          := $(FLOW_DIR)/$(RELEASE_STEM)
LAYOUT_STAMP    := $(if $(CLOCK_REPAIR),$(REPAIR_STAMP),$(FINAL_STAMP))

PLACED_DEF      := $(FLOW_DIR)/3_3_place.def
LOG_DIR         := $(FLOW_DIR)/logs

.PHONY: all synth units floorplan floorplan-drop place tree cts hold-check-fails hold-check-fails-run route final clock-repair layout check-floorplan check-floorplan-fails early equivalence picture bumps ci clean signoff record function $(addprefix function-,$(REVISIONS))

all: layout

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_STAMP)

ifeq ($(DERIVATIVE),)
$(SYNTH_STAMP):
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/done.*
	$(call run_synthesis,$(SYNTH_DIR),0)
	touch $@
else
$(SYNTH_STAMP):
	$(MAKE) --no-print-directory GRADE= synth
endif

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
	$(if $(DERIVATIVE),$(MAKE) --no-print-directory GRADE= floorplan)
	mkdir -p $(LOG_DIR)
	rm -f $(FLOW_DIR)/floorplan.* $(FLOW_DIR)/place.* $(FLOW_DIR)/equivalence.* $(FLOW_DIR)/tree.* $(FLOW_DIR)/cts.* $(FLOW_DIR)/route.* $(FLOW_DIR)/final.*
	$(call run_layout,flow/floorplan.tcl,$(LOG_DIR)/2_1_floorplan.log)
	$(call run_layout,flow/pins.tcl,$(LOG_DIR)/2_2_pins.log)
	$(call run_layout,flow/grid.tcl,$(LOG_DIR)/2_3_grid.log)
	$(call run_layout,flow/bumps.tcl,$(LOG_DIR)/2_3_bumps.log)
	$(call run_layout,flow/scan_swap.tcl,$(LOG_DIR)/2_4_scan_swap.log)
	touch $@

# Static drop per rail estimated on the floorplan, before placement, from
# the bump feed points and the standard-cell power spread over the rows
floorplan-drop: $(FLOORPLAN_STAMP)
	$(call run_layout,flow/report_floorplan_drop.tcl,$(LOG_DIR)/2_5_floorplan_drop.log)
	cat $(FLOW_DIR)/reports/floorplan_drop.txt

# The bump feed points follow the outline: copy them into the sign-off
# configuration after the outline changes. A grade in the base's outline
# keeps the base's.
bumps: $(FLOORPLAN_STAMP)
	cp $(FLOW_DIR)/$(NAME).bumps.toml signoff/$(NAME).bumps.toml

# ----------------------------------------------------------------------------
# Placement, scan chains and placed timing
# ----------------------------------------------------------------------------

place: $(PLACE_STAMP)

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(FLOW_DIR)/place.* $(FLOW_DIR)/equivalence.* $(FLOW_DIR)/tree.* $(FLOW_DIR)/cts.* $(FLOW_DIR)/route.* $(FLOW_DIR)/final.*
	$(call run_layout,flow/place.tcl,$(LOG_DIR)/3_1_global_place.log)
	$(call run_layout,flow/scan_stitch.tcl,$(LOG_DIR)/3_2_scan_stitch.log)
	$(call run_layout,flow/spares.tcl,$(LOG_DIR)/3_2_spares.log)
	$(call run_layout,flow/place_detail.tcl,$(LOG_DIR)/3_3_place.log)
	FLOW_MODE=func  $(call run_layout,flow/report_place.tcl,$(LOG_DIR)/3_4_report_func.log)
	FLOW_MODE=shift $(call run_layout,flow/report_place.tcl,$(LOG_DIR)/3_4_report_shift.log)
	cat $(FLOW_DIR)/reports/place_func.txt $(FLOW_DIR)/reports/place_shift.txt
	touch $@

# ----------------------------------------------------------------------------
# Clock tree, routing and the final layout
# ----------------------------------------------------------------------------

# The tree and the scan order are a step of their own, so that a change of
# the repair behind the tree keeps them
tree: $(TREE_STAMP)

$(TREE_STAMP): | $(PLACE_STAMP)
	rm -f $(FLOW_DIR)/tree.* $(FLOW_DIR)/cts.* $(FLOW_DIR)/route.* $(FLOW_DIR)/final.*
	$(call run_layout,flow/cts.tcl,$(LOG_DIR)/4_1_cts.log)
	$(call run_layout,flow/scan_order.tcl,$(LOG_DIR)/4_1_scan_order.log)
	touch $@

cts: $(CTS_STAMP)

$(CTS_STAMP): | $(TREE_STAMP)
	rm -f $(FLOW_DIR)/cts.* $(FLOW_DIR)/route.* $(FLOW_DIR)/final.*
	$(call run_layout,flow/cts_repair.tcl,$(LOG_DIR)/4_2_cts_repair.log)
	grep -h "^worst slack\|^tns\|^hold: " $(LOG_DIR)/4_2_cts_repair.log | grep -v "under the margin: "
	touch $@

route: $(ROUTE_STAMP)

$(ROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(FLOW_DIR)/route.* $(FLOW_DIR)/final.*
	$(call run_layout,flow/global_route.tcl,$(LOG_DIR)/5_1_global_route.log)
	$(call run_layout,flow/detail_route.tcl,$(LOG_DIR)/5_2_route.log)
	$(call run_layout,flow/route_repair.tcl,$(LOG_DIR)/5_3_route_repair.log)
	HOLD_CHECK_STAGE=5_3_route_repair $(call run_layout,flow/hold_check.tcl,$(LOG_DIR)/5_4_hold_check.log)
	grep -h "^worst slack\|^tns\|^hold: \|GRT-9038\|violations are left" $(LOG_DIR)/5_1_global_route.log $(LOG_DIR)/5_2_route.log \
	    $(LOG_DIR)/5_3_route_repair.log $(LOG_DIR)/5_4_hold_check.log | grep -v "under the margin: "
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

# Clock-path transition repair of the final database, with its GDS
clock-repair: $(REPAIR_STAMP)

$(REPAIR_STAMP): | $(FINAL_STAMP)
	rm -f $(FLOW_DIR)/repair.*
	$(call run_layout,flow/clock_repair.tcl,$(LOG_DIR)/7_1_clock_repair.log); \
	    status=$$?; grep -h '^clock_repair: \(trace\|final\|worst\|added\|resized\|moved\|nets\|hold\|removed\|setup recovery\|pass [0-9] \(actions\|worst\)\)\|^hold: ' \
	    $(LOG_DIR)/7_1_clock_repair.log | grep -v 'under the margin: '; exit $$status
	HOLD_CHECK_STAGE=7_clock_repair HOLD_CHECK_MACRO_MARGIN=10 HOLD_CHECK_FILLED=1 \
	    $(call run_layout,flow/hold_check.tcl,$(LOG_DIR)/7_1_hold_check.log); \
	    status=$$?; grep -h '^hold: ' $(LOG_DIR)/7_1_hold_check.log | grep -v 'under the margin: '; exit $$status
	klayout -zz -r flow/gds.py \
	    -rd def_path=$(FLOW_DIR)/7_clock_repair.def -rd gds_path=$(FLOW_DIR)/7_clock_repair.gds \
	    -rd "lef_list=$(KIT_LEFS)" -rd "gds_list=$(KIT_GDS)" \
	    -rd lyt_path=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(LOG_DIR)/7_2_gds.log 2>&1
	touch $@

layout: $(LAYOUT_STAMP)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

FLOORPLAN_CHECK = CHECK_GRADE=$(GRADE) CHECK_PIN_ORDER_DEF=$(if $(DERIVATIVE),build/flow/2_2_pins.def) \
                  CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/2_1_floorplan.def CHECK_PLACED_DEF=$(1) \
                  openroad -no_init -exit checks/floorplan_check.tcl

check-floorplan: | $(PLACE_STAMP)
	$(call FLOORPLAN_CHECK,$(PLACED_DEF))

# The check must reject a placed design with a macro turned, its halo
# filled and a pin on the south edge, and a derivative's with the line
# buffer facing west, its read channel narrowed and two west pins swapped.
check-floorplan-fails: | $(PLACE_STAMP)
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/bad_floorplan$(if $(DERIVATIVE),_$(DERIVATIVE)).sed $(PLACED_DEF) > $(CHECK_DIR)/bad_floorplan.def
	if $(call FLOORPLAN_CHECK,$(CHECK_DIR)/bad_floorplan.def) > $(CHECK_DIR)/bad_floorplan.log 2>&1; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	    grep -E '^FAIL' $(CHECK_DIR)/bad_floorplan.log; \
	    echo "floorplan check rejects the bad floorplan, as it must"; \
	fi

early: | $(PLACE_STAMP)
	signoff run $(CONFIG) --early $(PLACED_DEF)

equivalence: $(EQUIV_STAMP)

$(EQUIV_STAMP): | $(PLACE_STAMP)
	rm -f $(FLOW_DIR)/equivalence.*
	$(run_equivalence)
	touch $@

# The stage-end hold check must reject the routed database before the
# repair on extracted wires, where ends are under the margin, when it may
# not repair them
hold-check-fails: | $(ROUTE_STAMP)
	$(MAKE) --no-print-directory hold-check-fails-run

hold-check-fails-run: FLOW_DIR = $(CHECK_DIR)/fails/hold_check
hold-check-fails-run:
	rm -rf $(FLOW_DIR) && mkdir -p $(FLOW_DIR)/reports
	cp $(BUILD)/flow/5_2_route.odb $(FLOW_DIR)/
	if HOLD_CHECK_STAGE=5_2_route HOLD_CHECK_ROUNDS=1 \
	        $(call run_layout,flow/hold_check.tcl,$(FLOW_DIR)/hold_check.log); then \
	    echo "hold check passed a database with ends under the margin"; exit 1; \
	else \
	    grep -h '^hold: .*check 1: \|leaves' $(FLOW_DIR)/hold_check.log; \
	    echo "hold check rejects the database, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Each check takes its inputs from the variables below, so that the
# demonstrations can give it a bad input. Logs go to OWN_RUN_DIR.
OWN_RUN_DIR        ?= $(CHECK_DIR)
CLOCK_DEF          ?= $(LAYOUT).def
CLOCK_EXTRA_SDC    ?=
VT_NETLIST         ?= $(LAYOUT).v
UTIL_FLOORPLAN_DEF ?= $(FLOW_DIR)/2_1_floorplan.def
UTIL_PLACED_DEF    ?= $(PLACED_DEF)
UTIL_NETLIST       ?= $(SYNTH_DIR)/$(TOP).v
XPROP_NETLIST      ?= $(SYNTH_DIR)/$(TOP).v
SCAN_NETLIST       ?= $(LAYOUT).v
SCAN_REPORT        ?= $(FLOW_DIR)/reports/scan_chains.txt
OWN_CHECKS         := check-clock check-slew check-vt check-utilization check-xprop check-scan

# Clock-path transition limit
# The derivative's mode files read the limit. The base's and the grades'
# sign-off modes read it beside their mode files, which synthesis and the
# stages before the clock repair read without it, so the check reads it as
# an extra constraint there. The measure-only setting reports pins over the
# limit without failing on them, to measure any layout.
CLOCK_LIMIT_SDC    := constraints/clock_transition.sdc
SLEW_EXTRA_SDC     ?= $(if $(DERIVATIVE),,$(CLOCK_LIMIT_SDC))
SLEW_MEASURE_ONLY  ?= 0

# Prints a log without the tool's banner and messages, and keeps the exit
# status of the command before it
show_log = status=$$?; grep -Ev '^\[(INFO|WARNING) |^OpenROAD |^Features |license' $(1); exit $$status

.PHONY: check-own check-own-fails $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS))

# Every check runs, and the target fails if any of them failed
check-own:
	status=0; for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

check-clock: | $(LAYOUT_STAMP)
	mkdir -p $(OWN_RUN_DIR)
	CHECK_DEF=$(CLOCK_DEF) CHECK_SDC=$(FUNC_SDC) CHECK_EXTRA_SDC="$(CLOCK_EXTRA_SDC)" CHECK_SPEF=$(OWN_RUN_DIR)/clock_tree.spef \
	    openroad -no_init -exit checks/clock_tree.tcl > $(OWN_RUN_DIR)/clock_tree.log 2>&1; \
	    $(call show_log,$(OWN_RUN_DIR)/clock_tree.log)

check-slew: | $(LAYOUT_STAMP)
	mkdir -p $(OWN_RUN_DIR)
	CHECK_DEF=$(CLOCK_DEF) CHECK_MODE_SUFFIX=$(MODE_SUFFIX) CHECK_EXTRA_SDC="$(strip $(SLEW_EXTRA_SDC) $(CLOCK_EXTRA_SDC))" \
	CHECK_SLEW_MEASURE_ONLY=$(SLEW_MEASURE_ONLY) CHECK_SPEF=$(OWN_RUN_DIR)/clock_slew.spef \
	    openroad -no_init -exit checks/clock_slew.tcl > $(OWN_RUN_DIR)/clock_slew.log 2>&1; \
	    $(call show_log,$(OWN_RUN_DIR)/clock_slew.log)

check-vt: | $(LAYOUT_STAMP)
	tclsh checks/vt_mix.tcl $(VT_NETLIST)

check-utilization: | $(PLACE_STAMP)
	mkdir -p $(OWN_RUN_DIR)
	CHECK_GRADE=$(GRADE) CHECK_FLOORPLAN_DEF=$(UTIL_FLOORPLAN_DEF) CHECK_PLACED_DEF=$(UTIL_PLACED_DEF) CHECK_NETLIST=$(UTIL_NETLIST) \
	    openroad -no_init -exit checks/utilization.tcl > $(OWN_RUN_DIR)/utilization.log 2>&1; \
	    $(call show_log,$(OWN_RUN_DIR)/utilization.log)

check-xprop: | $(SYNTH_STAMP)
	$(call run_xprop,$(OWN_RUN_DIR)/xprop,$(XPROP_NETLIST))

check-scan: | $(LAYOUT_STAMP)
	$(call run_scan_shift,$(OWN_RUN_DIR)/scan,$(SCAN_NETLIST),$(SCAN_REPORT))

# ----------------------------------------------------------------------------
# Own checks on bad inputs, each of which must fail
# ----------------------------------------------------------------------------

FAIL_DIR := $(CHECK_DIR)/fails

# $(1) check target, $(2) variables that give it the bad input
define expect_failure
	mkdir -p $(FAIL_DIR)
	if $(MAKE) --no-print-directory $(1) OWN_RUN_DIR=$(FAIL_DIR) $(2) > $(FAIL_DIR)/$(1).log 2>&1; then \
	    cat $(FAIL_DIR)/$(1).log; echo "$(1) passed a bad input"; exit 1; \
	else \
	    grep -E 'FAIL' $(FAIL_DIR)/$(1).log; echo "$(1) rejects the bad input, as it must"; \
	fi
endef

check-own-fails:
	status=0; for target in $(addsuffix -fails,$(OWN_CHECKS)); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# Clock network delays doubled
check-clock-fails: | $(LAYOUT_STAMP)
	$(call expect_failure,check-clock,CLOCK_EXTRA_SDC=tests/cases/clock_tree_slow_tree.sdc)

# A clock-path transition limit of 5 ps, and the final database before the
# clock repair
check-slew-fails: | $(LAYOUT_STAMP)
	$(call expect_failure,check-slew,CLOCK_EXTRA_SDC=tests/cases/clock_slew_tight.sdc)
	$(if $(CLOCK_REPAIR),$(call expect_failure,check-slew,CLOCK_DEF=$(FLOW_DIR)/6_final.def))

# Half the cells in SLVT
check-vt-fails:
	$(call expect_failure,check-vt,VT_NETLIST=tests/cases/vt_mix_slvt_heavy.v)

# A floorplan half again as tall
check-utilization-fails: | $(PLACE_STAMP)
	mkdir -p $(FAIL_DIR)
	sed -f tests/cases/utilization_tall_core.sed $(FLOW_DIR)/2_1_floorplan.def > $(FAIL_DIR)/utilization_tall_core.def
	$(call expect_failure,check-utilization,UTIL_FLOORPLAN_DEF=$(FAIL_DIR)/utilization_tall_core.def)

# fe_req_ready cut off from its driver
check-xprop-fails: | $(SYNTH_STAMP)
	mkdir -p $(FAIL_DIR)
	sed -f tests/cases/xprop_undriven_ready.sed $(SYNTH_DIR)/$(TOP).v > $(FAIL_DIR)/xprop_undriven_ready.v
	$(call expect_failure,check-xprop,XPROP_NETLIST=$(FAIL_DIR)/xprop_undriven_ready.v)

# Scan inputs of chains 3 and 4 exchanged
check-scan-fails: | $(LAYOUT_STAMP)
	mkdir -p $(FAIL_DIR)
	sed -f tests/cases/scan_swapped_inputs.sed $(LAYOUT).v > $(FAIL_DIR)/scan_swapped_inputs.v
	$(call expect_failure,check-scan,SCAN_NETLIST=$(FAIL_DIR)/scan_swapped_inputs.v)

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------

include model/model.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off of the base, of each revision and of each further
# speed grade with the release bars, each followed by the project's own
# checks on that layout, and then the hand-off views of all of them, with
# the read-back's failure demonstrations on the base's views. Every release
# run compares its figures with the committed runs/signoff.csv, which only
# `make record` writes. Only one whole run goes at a time. The layouts of
# the revisions and grades, their proofs and the own checks run beside the
# base's release run. Their output is in build/signoff_logs. Every step
# runs, and the target fails if any of them failed.
SIGNOFF_FLAGS  ?= --release
RECORD_GROUPS  := lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals
SIGNOFF_LOGS   := $(BUILD)/signoff_logs

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory layout || status=1; \
	( for revision in $(REVISIONS); do \
	      $(MAKE) --no-print-directory $$revision-layout $$revision-equivalence $$revision-supply $$revision-frozen \
	          > $(SIGNOFF_LOGS)/layout_$$revision.log 2>&1 || continue; \
	      touch $(SIGNOFF_LOGS)/built_$$revision; \
	  done; \
	  for grade in $(VARIANTS); do \
	      $(MAKE) --no-print-directory GRADE=$$grade layout > $(SIGNOFF_LOGS)/layout_$$grade.log 2>&1 || continue; \
	      touch $(SIGNOFF_LOGS)/built_$$grade; \
	  done ) & layouts=$$!; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own > $(SIGNOFF_LOGS)/check_own_base.log 2>&1 & own_base=$$!; \
	own_others=""; \
	for revision in $(REVISIONS); do \
	    while [ ! -e $(SIGNOFF_LOGS)/built_$$revision ] && kill -0 $$layouts 2>/dev/null; do sleep 20; done; \
	    grep -h '^eco_cones\|^eco_layout: \(added\|removed\|moved\|resized\|reused\|new\|after\)\|Verdict\|supply' \
	        $(SIGNOFF_LOGS)/layout_$$revision.log; \
	    if [ -e $(SIGNOFF_LOGS)/built_$$revision ]; then \
	        signoff run signoff/$(TOP)_$$revision.toml $(SIGNOFF_FLAGS) || status=1; \
	        $(MAKE) --no-print-directory check-own-$$revision > $(SIGNOFF_LOGS)/check_own_$$revision.log 2>&1 & \
	        own_others="$$own_others $$!"; \
	    else \
	        echo "$$revision: layout failed, see $(SIGNOFF_LOGS)"; status=1; \
	    fi; \
	done; \
	for grade in $(VARIANTS); do \
	    while [ ! -e $(SIGNOFF_LOGS)/built_$$grade ] && kill -0 $$layouts 2>/dev/null; do sleep 20; done; \
	    grep -h '^worst slack\|^tns\|GRT-9038\|violations are left' $(SIGNOFF_LOGS)/layout_$$grade.log | tail -n 6; \
	    if [ -e $(SIGNOFF_LOGS)/built_$$grade ]; then \
	        signoff run signoff/$(TOP)_$$grade.toml $(SIGNOFF_FLAGS) || status=1; \
	        $(MAKE) --no-print-directory GRADE=$$grade check-own > $(SIGNOFF_LOGS)/check_own_$$grade.log 2>&1 & \
	        own_others="$$own_others $$!"; \
	    else \
	        echo "$$grade: layout failed, see $(SIGNOFF_LOGS)"; status=1; \
	    fi; \
	done; \
	wait $$layouts || status=1; \
	for job in $$own_base $$own_others; do wait $$job || status=1; done; \
	for name in base $(REVISIONS) $(VARIANTS); do \
	    echo "own checks, $$name:"; grep -hE '^[a-z_]+ .*(pass|FAIL|not gated)$$|not applicable' $(SIGNOFF_LOGS)/check_own_$$name.log; \
	done; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-fails || status=1; \
	for grade in $(VARIANTS); do $(MAKE) --no-print-directory GRADE=$$grade handoff || status=1; done; \
	exit $$status

# Figures of record
# After a change that moves the figures, the recorded groups of each
# configuration are run on its built layout, one after another, and write
# their rows of runs/signoff.csv, which is then committed on its own. The
# layouts must be built first (make signoff or the layout targets).
RECORD_CONFIGS := $(TOP) $(addprefix $(TOP)_,$(REVISIONS) $(VARIANTS))

record:
	status=0; \
	for config in $(RECORD_CONFIGS); do \
	    signoff run signoff/$$config.toml --only $(RECORD_GROUPS) --record \
	        --out build/signoff/record_$$config || status=1; \
	done; \
	exit $$status

# Own checks on a revision's layout, in a folder of their own
$(addprefix check-own-,$(REVISIONS)): check-own-%:
	$(MAKE) --no-print-directory check-own OWN_RUN_DIR=$(CHECK_DIR)/$* \
	    CLOCK_DEF=$(BUILD)/$*/flow/6_final.def VT_NETLIST=$(BUILD)/$*/flow/6_final.v \
	    UTIL_PLACED_DEF=$(BUILD)/$*/flow/6_final.def UTIL_NETLIST=$(BUILD)/$*/synth/$(TOP).v \
	    XPROP_NETLIST=$(BUILD)/$*/synth/$(TOP).v SCAN_NETLIST=$(BUILD)/$*/flow/6_final.v \
	    SCAN_REPORT=$(BUILD)/$*/flow/reports/scan_chains.txt

# Function checks that need only the sources, of the base and of each
# revision's patched copy
FUNCTION_GROUPS := lock,design,bench,coverage,mutants

function:
	signoff run $(CONFIG) --only $(FUNCTION_GROUPS) --out $(BUILD)/signoff/function

$(addprefix function-,$(REVISIONS)): function-%: %-source
	signoff run signoff/$(TOP)_$*.toml --only $(FUNCTION_GROUPS) --out $(BUILD)/signoff/function_$*

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# Any target of a grade by the grade's name, such as make g1000-final
define grade_targets
$(1)-%:
	$$(MAKE) --no-print-directory GRADE=$(1) $$*
endef
$(foreach grade,$(VARIANTS),$(eval $(call grade_targets,$(grade))))

# ----------------------------------------------------------------------------
# Revisions after netlist freeze
# ----------------------------------------------------------------------------

# A revision's sources are the base's with its patch applied, in a copy, so
# that the base still builds from the committed files.

.PHONY: $(addsuffix -source,$(REVISIONS))

$(addsuffix -source,$(REVISIONS)): %-source:
	rm -rf $(BUILD)/$*/source
	mkdir -p $(BUILD)/$*/source
	cp -r rtl tb design.json $(BUILD)/$*/source/
	patch -d $(BUILD)/$*/source -p1 --no-backup-if-mismatch --quiet < eco/$*.patch
	sed -e 's#"rtl/#"$(BUILD)/$*/source/rtl/#' -e 's#"tb/#"$(BUILD)/$*/source/tb/#' -e 's#^\( *\)"tb"$$#\1"$(BUILD)/$*/source/tb"#' \
	    $(BUILD)/$*/source/design.json > $(BUILD)/$*/design.json

-include eco/eco.mk flow/handoff.mk

# ----------------------------------------------------------------------------
# Reports for the run records
# ----------------------------------------------------------------------------

# Ten worst setup and hold paths of each mode at the slow and fast corners,
# on the sign-off command's extracted parasitics of the last whole run, and
# hold buffers by the endpoints that they delay
SIGNOFF_DIR ?= build/signoff/$(NAME)
REPORT_DB   ?= $(LAYOUT).odb
REPORT_OUT  ?= $(FLOW_DIR)/reports

.PHONY: worst-paths path-pairs path-stages path-classes hold-buffers layout-maps trial-route repair-pictures

worst-paths:
	mkdir -p $(REPORT_OUT)
	for scene in "slow SS" "fast FF"; do set -- $$scene; \
	    for mode in func shift; do \
	        PATHS_CORNER=$$1 PATHS_MODE=$$mode PATHS_DB=$(REPORT_DB) PATHS_SPEF=$(SIGNOFF_DIR)/parasitics/$$2.spef \
	        PATHS_REPORT=$(REPORT_OUT)/paths_$${mode}_$$1.txt $(call run_layout,flow/report_worst_paths.tcl,$(REPORT_OUT)/paths_$${mode}_$$1.log) || exit 1; \
	        cat $(REPORT_OUT)/paths_$${mode}_$$1.txt; \
	    done; \
	done

# Slack of listed paths in each mode at both corners, such as the worst paths
# of an earlier run; PAIRS_LIST_mode_corner.txt holds a kind (setup or hold),
# a start and an end point on each line
path-pairs:
	mkdir -p $(REPORT_OUT)
	for scene in "slow SS" "fast FF"; do set -- $$scene; \
	    for mode in func shift; do \
	        PAIRS_CORNER=$$1 PAIRS_MODE=$$mode PAIRS_DB=$(REPORT_DB) PAIRS_SPEF=$(SIGNOFF_DIR)/parasitics/$$2.spef \
	        PAIRS_LIST=$(PAIRS_LIST)_$${mode}_$$1.txt PAIRS_REPORT=$(REPORT_OUT)/pairs_$${mode}_$$1.txt \
	        $(call run_layout,flow/report_path_pairs.tcl,$(REPORT_OUT)/pairs_$${mode}_$$1.log) || exit 1; \
	        cat $(REPORT_OUT)/pairs_$${mode}_$$1.txt; \
	    done; \
	done

# Stage by stage, the listed paths in the functional mode at the slow
# corner: cell and wire delay, transition and distance of each stage, with
# the positions of the start and end points; STAGES_LIST holds a start and
# an end point on each line
path-stages:
	mkdir -p $(REPORT_OUT)
	FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(THREADS) FLOW_GRADE=$(GRADE) STAGES_CORNER=slow STAGES_MODE=func \
	STAGES_DEF=$(LAYOUT).def STAGES_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef STAGES_LIST=$(STAGES_LIST) \
	STAGES_REPORT=$(REPORT_OUT)/stages_func_slow.txt \
	    openroad -no_init -exit flow/report_path_stages.tcl > $(REPORT_OUT)/stages_func_slow.log 2>&1
	cat $(REPORT_OUT)/stages_func_slow.txt

# Setup slack by class of path in the functional mode at the slow corner,
# such as the 900 MHz base layout timed against a faster grade
path-classes:
	mkdir -p $(REPORT_OUT)
	CLASSES_CORNER=slow CLASSES_MODE=func CLASSES_DB=$(REPORT_DB) CLASSES_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef \
	CLASSES_REPORT=$(REPORT_OUT)/classes_func_slow.txt \
	$(call run_layout,flow/report_path_classes.tcl,$(REPORT_OUT)/classes_func_slow.log)
	cat $(REPORT_OUT)/classes_func_slow.txt

hold-buffers:
	mkdir -p $(REPORT_OUT)
	HOLD_DB=$(REPORT_DB) $(call run_layout,flow/report_hold_buffers.tcl,$(REPORT_OUT)/hold_buffers.log)
	grep -A40 '^Endpoint class' $(REPORT_OUT)/hold_buffers.log

# Placement, cell density and the drop on each rail of the final layout
layout-maps:
	mkdir -p $(REPORT_OUT)
	python3 flow/layout_maps.py --def $(LAYOUT).def --lef $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) \
	    --placement $(REPORT_OUT)/placement.png --density $(REPORT_OUT)/density.png --tile 5.4 \
	    --drop $(REPORT_OUT)/drop_vss.png --voltage $(SIGNOFF_DIR)/ir/VSS.voltage.csv --ground
	python3 flow/layout_maps.py --def $(LAYOUT).def --lef $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) \
	    --tile 5.4 --drop $(REPORT_OUT)/drop_vdd.png --voltage $(SIGNOFF_DIR)/ir/VDD.voltage.csv

# Trial global route of a stage, the placement unless TRIAL_STAGE names
# another: overflow by layer and a congestion map. The router's heat map is
# filled only in a session with the viewer, which draws off screen here.
TRIAL_STAGE ?= 3_3_place

trial-route: | $(PLACE_STAMP)
	mkdir -p $(REPORT_OUT)
	QT_QPA_PLATFORM=offscreen TRIAL_DEF=$(FLOW_DIR)/$(TRIAL_STAGE).def TRIAL_REPORT=$(REPORT_OUT)/trial_$(TRIAL_STAGE).rpt \
	    TRIAL_CSV=$(REPORT_OUT)/trial_$(TRIAL_STAGE).csv openroad -gui -no_init -exit flow/trial_route.tcl > $(REPORT_OUT)/trial_$(TRIAL_STAGE).log 2>&1
	grep -A12 'Final congestion report' $(REPORT_OUT)/trial_$(TRIAL_STAGE).log
	python3 flow/layout_maps.py --def $(FLOW_DIR)/$(TRIAL_STAGE).def --lef $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) --tile 2.16 \
	    --congestion $(REPORT_OUT)/trial_$(TRIAL_STAGE).png --usage $(REPORT_OUT)/trial_$(TRIAL_STAGE).csv

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

picture: | $(PLACE_STAMP)
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=runs/$(TOP)_place.png PICTURE_WIDTH=1000 \
	    openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# The repaired layout's placement with the repair's new cells in magenta,
# and the cells within 15 um of one macro clock pin's new driver with the
# routed wires of its two nets in white
REPAIR_PICTURE_PIN ?= u_guest_cache.u_way1.u_macro/clk

repair-pictures: | $(REPAIR_STAMP)
	mkdir -p $(REPORT_OUT)
	python3 flow/layout_maps.py --def $(LAYOUT).def --lef $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) \
	    --placement $(REPORT_OUT)/repair_placement.png --highlight clock_repair_
	python3 flow/layout_maps.py --def $(LAYOUT).def --lef $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) \
	    --placement $(REPORT_OUT)/repair_macro_clock.png --highlight clock_repair_ \
	    --pin $(REPAIR_PICTURE_PIN) --span 15 --width 600

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, and the last line counts the steps that passed and
# failed in this run.
CI_STEPS := function $(addprefix function-,$(REVISIONS)) check-floorplan check-floorplan-fails early equivalence \
            $(foreach grade,$(VARIANTS),$(addprefix $(grade)-,check-floorplan early equivalence))

ci:
	passed=0; failed=0; names=""; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); names="$$names $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed$${names:+ ($${names# })}"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(UNITS_DIR) $(FLOW_DIR) $(CHECK_DIR) $(EQ_DIR)
