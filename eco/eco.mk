# ----------------------------------------------------------------------------
# eco.mk : revisions built by a script on the routed base
# ----------------------------------------------------------------------------

# A revision's steps run in a second make call, which reads the sources that
# its patch gave for the content stamps.
ECO_STEPS := synth edit layout equivalence supply

.PHONY: $(foreach step,$(ECO_STEPS),$(addsuffix -$(step),$(REVISIONS)) eco-$(step)) check-supply-fails

$(addsuffix -synth,$(REVISIONS)): %-synth: %-source
	$(MAKE) --no-print-directory REVISION=$* eco-synth

$(addsuffix -edit,$(REVISIONS)): %-edit: %-source | $(FINAL_STAMP)
	$(MAKE) --no-print-directory REVISION=$* eco-edit

$(addsuffix -layout,$(REVISIONS)): %-layout: %-source | $(FINAL_STAMP)
	$(MAKE) --no-print-directory REVISION=$* eco-layout

$(addsuffix -equivalence,$(REVISIONS)): %-equivalence: %-layout
	$(MAKE) --no-print-directory REVISION=$* eco-equivalence

$(addsuffix -supply,$(REVISIONS)): %-supply: %-layout
	$(MAKE) --no-print-directory REVISION=$* eco-supply

ifdef REVISION

# ----------------------------------------------------------------------------
# Inputs of one revision
# ----------------------------------------------------------------------------

# The base's routed database and the revision's sources
ECO_BUILD      ?= $(BUILD)
ECO_DESIGN     ?= $(BUILD)/$(REVISION)/design.json
ECO_BASE_DIR   ?= $(FLOW_DIR)
ECO_DIR        := $(ECO_BUILD)/$(REVISION)
ECO_RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_EQ_DIR     := $(shell mkdir -p $(ECO_DIR) && realpath $(ECO_DIR))/eqcheck
ECO_DONT_USE   := $(shell printf 'source flow/kit.tcl\nputs $$dont_use_cells\n' | tclsh)

ECO_SYNTH_HASH  := $(call digest,$(ECO_RTL_FILES) $(SDC_FILES) flow/kit.tcl tools/synth.tcl tools/tools.mk)
ECO_EDIT_HASH   := $(call chain,$(ECO_SYNTH_HASH) $(call digest,$(ECO_BASE_DIR)/6_final.def),flow/eco_base.tcl flow/eco_cones.py tools/eco.mk)
ECO_LAYOUT_HASH := $(call chain,$(ECO_EDIT_HASH),flow/common.tcl flow/eco_edit.tcl flow/eco_layout.tcl flow/gds.py)

ECO_SYNTH_STAMP  := $(ECO_DIR)/synth/done.$(ECO_SYNTH_HASH)
ECO_EDIT_STAMP   := $(ECO_DIR)/edit/done.$(ECO_EDIT_HASH)
ECO_LAYOUT_STAMP := $(ECO_DIR)/flow/final.$(ECO_LAYOUT_HASH)

# ----------------------------------------------------------------------------
# Synthesis of the revised RTL with the base's script and settings
# ----------------------------------------------------------------------------

eco-synth: $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_STAMP): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_STAMP):
	mkdir -p $(ECO_DIR)/synth
	rm -f $(ECO_DIR)/synth/done.*
	$(call run_synthesis,$(ECO_DIR)/synth,0)
	touch $@

# ----------------------------------------------------------------------------
# Netlist edit against the routed base
# ----------------------------------------------------------------------------

# The base database is copied first, since the base may be built again
# while the revision runs; the copy is also the start of the frozen check.
eco-edit: $(ECO_EDIT_STAMP)

$(ECO_EDIT_STAMP): $(ECO_SYNTH_STAMP)
	rm -rf $(ECO_DIR)/edit
	mkdir -p $(ECO_DIR)/edit
	cp $(ECO_BASE_DIR)/6_final.odb $(ECO_DIR)/start.odb
	cp $(ECO_BASE_DIR)/6_final.def $(ECO_DIR)/start.def
	$(call run_eco_layout,$(ECO_DIR),flow/eco_base.tcl,$(ECO_DIR)/edit/base.log,\
	    ECO_START=$(ECO_DIR)/start.odb ECO_BASE_NETLIST=$(ECO_DIR)/edit/base.v ECO_BASE_DEF=$(ECO_DIR)/edit/base.def)
	python3 flow/eco_cones.py --liberty $(SLOW_LIBS) --dont-use $(foreach pattern,$(ECO_DONT_USE),'$(pattern)') \
	    --base $(ECO_DIR)/edit/base.v --def $(ECO_DIR)/edit/base.def --new $(ECO_DIR)/synth/$(TOP).v \
	    --work $(ECO_DIR)/edit --edit $(ECO_DIR)/edit/eco_edit.tcl --report $(ECO_DIR)/edit/eco_edit.json \
	    --netlist $(ECO_DIR)/edit/edited.v --title "eco_edit.tcl of $(REVISION)" > $(ECO_DIR)/edit/eco_cones.log 2>&1; \
	    status=$$?; tail -1 $(ECO_DIR)/edit/eco_cones.log; exit $$status
	touch $@

# ----------------------------------------------------------------------------
# Placement, routing, fill and GDS of the edited base
# ----------------------------------------------------------------------------

eco-layout: $(ECO_LAYOUT_STAMP)

$(ECO_LAYOUT_STAMP): $(ECO_EDIT_STAMP)
	rm -rf $(ECO_DIR)/flow
	mkdir -p $(ECO_DIR)/flow/logs
	$(call run_eco_layout,$(ECO_DIR),flow/eco_layout.tcl,$(ECO_DIR)/flow/logs/6_1_eco.log,\
	    ECO_START=$(ECO_DIR)/start.odb ECO_START_DEF=$(ECO_DIR)/start.def ECO_EDIT=$(ECO_DIR)/edit/eco_edit.tcl); \
	    status=$$?; grep -h '^eco_layout' $(ECO_DIR)/flow/logs/6_1_eco.log; exit $$status
	klayout -zz -r flow/gds.py \
	    -rd def_path=$(ECO_DIR)/flow/6_final.def -rd gds_path=$(ECO_DIR)/flow/6_final.gds \
	    -rd "lef_list=$(KIT_LEFS)" -rd "gds_list=$(KIT_GDS)" \
	    -rd lyt_path=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(ECO_DIR)/flow/logs/6_2_gds.log 2>&1
	touch $@

# ----------------------------------------------------------------------------
# Proof against the revised RTL and the frozen supply wiring
# ----------------------------------------------------------------------------

eco-equivalence: | $(ECO_LAYOUT_STAMP)
	$(call run_eco_equivalence,$(ECO_DIR),$(ECO_RTL_FILES),$(ECO_EQ_DIR))

eco-supply: | $(ECO_LAYOUT_STAMP)
	tclsh checks/supply_wiring.tcl $(ECO_DIR)/start.def $(ECO_DIR)/flow/6_final.def

endif

# The supply check must reject a routed base with one strap moved
check-supply-fails: | $(FINAL_STAMP)
	mkdir -p $(CHECK_DIR)/fails
	sed -f tests/cases/supply_strap_moved.sed $(FLOW_DIR)/6_final.def > $(CHECK_DIR)/fails/supply_strap_moved.def
	if tclsh checks/supply_wiring.tcl $(FLOW_DIR)/6_final.def $(CHECK_DIR)/fails/supply_strap_moved.def \
	        > $(CHECK_DIR)/fails/supply_strap_moved.log 2>&1; then \
	    cat $(CHECK_DIR)/fails/supply_strap_moved.log; echo "supply check passed a bad input"; exit 1; \
	else \
	    grep -E 'FAIL' $(CHECK_DIR)/fails/supply_strap_moved.log; echo "supply check rejects the bad input, as it must"; \
	fi
