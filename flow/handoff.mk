# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of each revision and their read-back
# ----------------------------------------------------------------------------

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_LIBERTY   := $(HANDOFF_DIR)/liberty
HANDOFF_REVISIONS := base $(REVISIONS)
HANDOFF_CORNERS   := slow fast
HANDOFF_MODES     := func shift
HANDOFF_THREADS   := 4
HANDOFF_TIMER     := openroad -no_init -exit

# Python with the KLayout module, for the GDS read-back; the machine names
# it in the environment, and a run with an empty environment takes the
# same interpreter by its path
PYTHON_EXE        ?= /opt/eda/bin/python3

# Threads of each of two tool runs side by side
HANDOFF_PAIR_THREADS := 2

# Released database, its file stem and the sign-off report of each revision
HANDOFF_DB_base      ?= $(FLOW_DIR)
HANDOFF_DB_eco1      ?= $(BUILD)/eco1/flow
HANDOFF_DB_eco2      ?= $(BUILD)/eco2/flow
HANDOFF_STEM_base    ?= $(RELEASE_STEM)
HANDOFF_STEM_eco1    ?= 6_final
HANDOFF_STEM_eco2    ?= 6_final
HANDOFF_SIGNOFF_base ?= build/signoff/$(NAME)
HANDOFF_SIGNOFF_eco1 ?= $(BUILD)/signoff/$(TOP)_eco1
HANDOFF_SIGNOFF_eco2 ?= $(BUILD)/signoff/$(TOP)_eco2

# Frozen outline, die width and height in um, of the 900 MHz grade and of
# the derivative
HANDOFF_DIE_compact := 237.438 158.22
HANDOFF_DIE         := $(or $(HANDOFF_DIE_$(GRADE)),258.93 172.80)

# Largest differences of an endpoint slack from the sign-off's, in ps
# Each flat constraint file ties the port budgets of a clock to the register
# clock pin that the sign-off takes at its corner. Paths between registers
# read the same views and parasitics as the sign-off, and differ only by
# rounding.
HANDOFF_PORT_TOLERANCE_PS   := 3.0
HANDOFF_INSIDE_TOLERANCE_PS := 0.05

# Largest differences of a port slack through a timing view from the
# netlist's, in ps
# A view may read tighter than the netlist, since it holds one arc for each
# pin and clock edge over every path behind the pin. It must never read
# looser by more than its table interpolation. The resets are bounded by a
# maximum delay that leaves out clock latency, which a view can't hold, so
# they are shown and not judged.
HANDOFF_MODEL_OPTIMISM_PS  := 1.0
HANDOFF_MODEL_PESSIMISM_PS := 25.0
HANDOFF_EXCEPTED_PORTS     := rst_n ring_rst_n

HANDOFF_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).pg.v $(TOP).pins \
                 $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner).sdc))

# Constraints read after each mode file, the clock-path limit where the
# sign-off modes read it beside the mode files
HANDOFF_EXTRA_SDC := $(if $(CLOCK_REPAIR),$(CLOCK_LIMIT_SDC))

# $(1) revision, $(2) output folder
handoff_env = HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_STEM=$(HANDOFF_STEM_$(1)) HANDOFF_EXTRA_SDC="$(HANDOFF_EXTRA_SDC)" HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_$(1)) \
              HANDOFF_OUT=$(2) HANDOFF_WORK=$(2)/work HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) \
              HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DIE="$(HANDOFF_DIE)" \
              HANDOFF_PORT_TOLERANCE_PS=$(HANDOFF_PORT_TOLERANCE_PS) \
              HANDOFF_INSIDE_TOLERANCE_PS=$(HANDOFF_INSIDE_TOLERANCE_PS) \
              HANDOFF_MODEL_OPTIMISM_PS=$(HANDOFF_MODEL_OPTIMISM_PS) \
              HANDOFF_MODEL_PESSIMISM_PS=$(HANDOFF_MODEL_PESSIMISM_PS) \
              HANDOFF_EXCEPTED_PORTS="$(HANDOFF_EXCEPTED_PORTS)" HANDOFF_MODE_SUFFIX="$(MODE_SUFFIX)"

# Runs a command once for each word of $(1), as $$item, all at the same
# time, and fails if any run failed
# $(1) words, $(2) command
define side_by_side
	pids=""; for item in $(1); do ( $(2) ) & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
endef

# Read-back checks, each with its log in the read-back folder
# $(1) revision, $(2) output folder, $(3) GDS
handoff_read_views  = $(call handoff_env,$(1),$(2)) \
                      $(HANDOFF_TIMER) checks/handoff_read_views.tcl > $(2)/readback/views.log 2>&1
handoff_read_timing = $(call handoff_env,$(1),$(2)) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
                      HANDOFF_RESULT=$(2)/readback/ports_$${mode}_$$corner.txt \
                      $(HANDOFF_TIMER) checks/handoff_read_timing.tcl > $(2)/readback/timing_$${mode}_$$corner.log 2>&1
handoff_read_model  = $(call handoff_env,$(1),$(2)) HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view \
                      $(HANDOFF_TIMER) checks/handoff_read_model.tcl > $(2)/readback/model_$${view}_$$corner.log 2>&1
handoff_read_gds    = $(PYTHON_EXE) checks/handoff_read_gds.py $(3) $(TOP) $(HANDOFF_DIE) \
                      > $(2)/readback/gds.log 2>&1

# Python of the GDS read-back, which must import the KLayout module
# $(1) interpreter
handoff_python = $(1) -c 'import klayout.db' > /dev/null 2>&1 || \
                 { echo "FAIL handoff read-back: PYTHON_EXE=$(1) cannot import the KLayout module (klayout.db); set PYTHON_EXE to a Python that has it"; false; }

.PHONY: handoff handoff-liberty handoff-fails $(addprefix handoff-,$(HANDOFF_REVISIONS))

# ----------------------------------------------------------------------------
# Flop libraries
# ----------------------------------------------------------------------------

# The kit's clock gates pass the clock only under a condition on ENA and SE,
# and OpenSTA then passes no rising edge through a gate whose enable is held
# at 1, which leaves its registers untimed. The sign-off times them through,
# so run-time copies of the flop libraries drop that condition on the clock
# arc, and every hand-off step that times the layout reads them.
HANDOFF_FLOP_LIBS := $(shell printf 'source flow/kit.tcl\nputs [lsearch -all -inline [concat $$libs(slow) $$libs(fast)] *_SEQ_*]\n' | tclsh)

handoff-liberty:
	mkdir -p $(HANDOFF_LIBERTY)
	for lib in $(HANDOFF_FLOP_LIBS); do \
	    sed '/^ *timing_type : combinational/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $$lib \
	        > $(HANDOFF_LIBERTY)/$$(basename $$lib); \
	done

# ----------------------------------------------------------------------------
# Views of a revision
# ----------------------------------------------------------------------------

# Every revision runs, and the target fails if any of them failed
handoff:
	status=0; for revision in $(HANDOFF_REVISIONS); do $(MAKE) --no-print-directory handoff-$$revision || status=1; done; exit $$status

$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%: handoff-liberty
	@$(call handoff_python,$(PYTHON_EXE))
	for file in $(addprefix $(HANDOFF_STEM_$*),.odb .gds .v); do \
	    test -f $(HANDOFF_DB_$*)/$$file || { echo "handoff-$*: FAIL, $(HANDOFF_DB_$*)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*/work $(HANDOFF_DIR)/$*/logs $(HANDOFF_DIR)/$*/readback
	date +%s > $(HANDOFF_DIR)/$*/logs/start

	# Layout, abstract, netlists and pin order. The database must be of the
	# same run as the netlist beside it.
	cp $(HANDOFF_DB_$*)/$(HANDOFF_STEM_$*).gds $(HANDOFF_DIR)/$*/$(TOP).gds
	$(call handoff_env,$*,$(HANDOFF_DIR)/$*) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    $(HANDOFF_LAYOUT) flow/handoff_views.tcl > $(HANDOFF_DIR)/$*/logs/views.log 2>&1
	cmp $(HANDOFF_DIR)/$*/work/final.v $(HANDOFF_DB_$*)/$(HANDOFF_STEM_$*).v

	# Parasitics, then the flat constraints of each mode and corner, whose
	# port budgets need them
	$(call side_by_side,$(HANDOFF_CORNERS),$(call handoff_env,$*,$(HANDOFF_DIR)/$*) HANDOFF_THREADS=$(HANDOFF_PAIR_THREADS) \
	    HANDOFF_CORNER=$$item $(HANDOFF_TIMER) flow/handoff_extract.tcl > $(HANDOFF_DIR)/$*/logs/extract_$$item.log 2>&1)
	$(call side_by_side,$(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode):,$(HANDOFF_CORNERS))),$(call handoff_env,$*,$(HANDOFF_DIR)/$*) \
	    HANDOFF_THREADS=$(HANDOFF_PAIR_THREADS) HANDOFF_MODE=$${item%:*} HANDOFF_CORNER=$${item#*:} \
	    $(HANDOFF_TIMER) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$*/logs/sdc_$${item%:*}_$${item#*:}.log 2>&1)
	grep -h '^reference pin' $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$*/logs/sdc_$(mode)_$(corner).log))

	# Timing views, one tool run a corner, and the constraints that compare
	# them with the netlist at the ports. Without their reference pins the
	# files of the two corners must hold the same lines, in any order.
	for corner in $(HANDOFF_CORNERS); do \
	    grep -v '^set_driving_cell ' $(HANDOFF_DIR)/$*/$(TOP)_func_$$corner.sdc > $(HANDOFF_DIR)/$*/work/$(TOP)_func_views_$$corner.sdc; \
	    sed -e 's/ -reference_pin \[get_pins {[^}]*}\]//' -e '/^current_design /d' \
	        $(HANDOFF_DIR)/$*/work/$(TOP)_func_views_$$corner.sdc > $(HANDOFF_DIR)/$*/work/$(TOP)_func_top_$$corner.sdc; \
	    sort $(HANDOFF_DIR)/$*/work/$(TOP)_func_top_$$corner.sdc > $(HANDOFF_DIR)/$*/work/$(TOP)_func_top_$$corner.sorted; \
	done
	$(foreach corner,$(wordlist 2,9,$(HANDOFF_CORNERS)),cmp $(HANDOFF_DIR)/$*/work/$(TOP)_func_top_$(firstword $(HANDOFF_CORNERS)).sorted \
	    $(HANDOFF_DIR)/$*/work/$(TOP)_func_top_$(corner).sorted;)
	cp $(HANDOFF_DIR)/$*/work/$(TOP)_func_top_$(firstword $(HANDOFF_CORNERS)).sdc $(HANDOFF_DIR)/$*/work/$(TOP)_func_top.sdc
	$(call side_by_side,$(HANDOFF_CORNERS),$(call handoff_env,$*,$(HANDOFF_DIR)/$*) HANDOFF_THREADS=$(HANDOFF_PAIR_THREADS) \
	    HANDOFF_CORNER=$$item $(HANDOFF_LAYOUT) flow/handoff_model.tcl > $(HANDOFF_DIR)/$*/logs/model_$$item.log 2>&1)

	cd $(HANDOFF_DIR)/$* && sha256sum $(HANDOFF_FILES) > MANIFEST.sha256
	ls -l $(addprefix $(HANDOFF_DIR)/$*/,$(HANDOFF_FILES))

	# Read-back, in which every check runs and the target fails if any of
	# them failed
	status=0; \
	$(call handoff_read_views,$*,$(HANDOFF_DIR)/$*) || status=1; \
	pids=""; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    ( $(call handoff_read_timing,$*,$(HANDOFF_DIR)/$*) ) & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	pids=""; \
	for corner in $(HANDOFF_CORNERS); do \
	    ( view=netlist; $(call handoff_read_model,$*,$(HANDOFF_DIR)/$*) && \
	      view=model; $(call handoff_read_model,$*,$(HANDOFF_DIR)/$*) ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(call handoff_read_gds,$*,$(HANDOFF_DIR)/$*,$(HANDOFF_DIR)/$*/$(TOP).gds) || status=1; \
	(cd $(HANDOFF_DIR)/$* && sha256sum --check --quiet MANIFEST.sha256) || status=1; \
	grep -h -E '^(FAIL|Error|handoff_read|sign-off verdict|worst port|port endpoints|inside endpoints|block|pins|model|excepted|gds)' \
	    $(HANDOFF_DIR)/$*/readback/*.log; \
	echo "handoff-$*: $$(( $$(date +%s) - $$(cat $(HANDOFF_DIR)/$*/logs/start) )) s"; \
	exit $$status

# ----------------------------------------------------------------------------
# Read-back of bad views, each of which must fail
# ----------------------------------------------------------------------------

# The base's views with four faults: the GDS of a cell library in place of
# the block's, a fast timing view copied from the slow one, front-end
# budgets in the functional constraints at SS 4 ps longer than the
# specification's, and the shift constraints at SS with the port budgets of
# clk tied to the register of latest arrival, 26.5 ps after the mean arrival
# on the base of release 1.8 (the register of release 1.7 is 11.3 ps after
# it). A register near the mean would fall inside the tolerance. Each check
# is run on its own fault. The interpreter probe
# is run on a path that does not exist and on PYTHON_EXE without its site
# packages, where the KLayout module is installed.
HANDOFF_FAIL_DIR := $(HANDOFF_DIR)/fails
HANDOFF_FAIL_PIN := u_slot_table.g_slot_bank[3].request_bank_q[47]$$_DFF_P_/CLK

# $(1) check, $(2) its log, $(3) command
define expect_handoff_failure
	if $(3); then \
	    echo "$(1) passed a bad input"; exit 1; \
	else \
	    grep -h -E '^FAIL' $(2) | head -3; \
	    echo "$(1) rejects the bad input, as it must"; \
	fi
endef

handoff-fails: handoff-liberty
	test -f $(HANDOFF_DIR)/base/MANIFEST.sha256 || { echo "handoff-fails: FAIL, make handoff-base first"; exit 1; }
	@$(call handoff_python,$(PYTHON_EXE))
	rm -rf $(HANDOFF_FAIL_DIR)
	mkdir -p $(HANDOFF_FAIL_DIR)/work $(HANDOFF_FAIL_DIR)/readback
	for file in $(HANDOFF_FILES) work/$(TOP).def; do ln -s $(abspath $(HANDOFF_DIR)/base)/$$file $(HANDOFF_FAIL_DIR)/$$file; done
	rm $(HANDOFF_FAIL_DIR)/$(TOP)_fast.lib $(HANDOFF_FAIL_DIR)/$(TOP)_func_slow.sdc $(HANDOFF_FAIL_DIR)/$(TOP)_shift_slow.sdc
	sed 's/^library (djembe_ptw_slow)/library (djembe_ptw_fast)/' $(HANDOFF_DIR)/base/$(TOP)_slow.lib > $(HANDOFF_FAIL_DIR)/$(TOP)_fast.lib
	sed 's/^\(set_\(in\|out\)put_delay\) 445.000000 /\1 449.000000 /' $(HANDOFF_DIR)/base/$(TOP)_func_slow.sdc > $(HANDOFF_FAIL_DIR)/$(TOP)_func_slow.sdc
	pin=$$(grep -h '^reference pin of clk in shift at slow' $(HANDOFF_DIR)/base/logs/sdc_shift_slow.log | sed 's/.*: //'); \
	test -n "$$pin" && awk -v old="{$$pin}" -v new='{$(HANDOFF_FAIL_PIN)}' \
	    '{ while ((at = index($$0, old)) > 0) $$0 = substr($$0, 1, at - 1) new substr($$0, at + length(old)); print }' \
	    $(HANDOFF_DIR)/base/$(TOP)_shift_slow.sdc > $(HANDOFF_FAIL_DIR)/$(TOP)_shift_slow.sdc
	$(call expect_handoff_failure,handoff_python,$(HANDOFF_FAIL_DIR)/readback/python_missing.log,\
	    { $(call handoff_python,$(HANDOFF_FAIL_DIR)/missing/python3); } > $(HANDOFF_FAIL_DIR)/readback/python_missing.log 2>&1)
	$(call expect_handoff_failure,handoff_python,$(HANDOFF_FAIL_DIR)/readback/python_no_site.log,\
	    { $(call handoff_python,$(PYTHON_EXE) -S); } > $(HANDOFF_FAIL_DIR)/readback/python_no_site.log 2>&1)
	$(call expect_handoff_failure,handoff_read_gds,$(HANDOFF_FAIL_DIR)/readback/gds.log,$(call handoff_read_gds,base,$(HANDOFF_FAIL_DIR),$(word 1,$(KIT_GDS))))
	$(call expect_handoff_failure,handoff_read_views,$(HANDOFF_FAIL_DIR)/readback/views.log,$(call handoff_read_views,base,$(HANDOFF_FAIL_DIR)))
	mode=func; corner=slow; \
	$(call expect_handoff_failure,handoff_read_timing,$(HANDOFF_FAIL_DIR)/readback/timing_func_slow.log,$(call handoff_read_timing,base,$(HANDOFF_FAIL_DIR)))
	mode=shift; corner=slow; \
	$(call expect_handoff_failure,handoff_read_timing,$(HANDOFF_FAIL_DIR)/readback/timing_shift_slow.log,$(call handoff_read_timing,base,$(HANDOFF_FAIL_DIR)))
