# FASTER GRADE SETTINGS
# clk_core at 9.0 ns in the base's outline, pins, grid and feed points, laid out from the floor revision's patched
# sources by the base's stages with the grade's SDC pair and layout settings.
LMH_FAST_BUILD := build/lmh-fast
LMH_FAST_SETTINGS := flow/layout_fast.tcl
LMH_FAST_STEPS := flow/fast_steps.tcl
FAST_CONFIG := signoff/lmh-fast.toml
FAST_DIR ?= eco/fast
FAST_SOURCE_DIR ?= $(LMH_FAST_BUILD)/src
FAST_SOURCE_STAMP = $(dir $(FAST_SOURCE_DIR))stamps/fast_source.sha256
LMH_FAST_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(FAST_SOURCE_DIR)/design.json"))["files"]))')
LMH_FAST_PINS := flow/lmh_pin_places.tsv
LMH_FAST_MAKE = $(MAKE) --no-print-directory LMH_BUILD=$(LMH_FAST_BUILD) LMH_GRADE=fast \
  LMH_LAYOUT_SETTINGS=$(LMH_FAST_SETTINGS) LMH_LAYOUT_STEPS=$(LMH_FAST_STEPS) LMH_LAYOUT_FILES=$(LMH_FAST_PINS) \
  LMH_RTL="$(LMH_FAST_RTL)"

# PATCHED COPY
# The grade's sources are the floor revision's patched copy with the grade's own patches on top (the hit
# registers copied a byte, the floor flag a register a bank). The frozen RTL and the ECO patches stay as they are.
FAST_PATCHES = $(wildcard $(ECO_PARTS:%=$(FAST_DIR)/%.patch))
FAST_SOURCE_INPUTS = $(FAST_PATCHES) $(wildcard $(FAST_DIR)/tests.txt) \
  $(ECO_SOURCE_DIR)/design.json scripts/eco_design_json.py mk/eco_source.mk mk/fast.mk
FAST_HASHED = $(FAST_SOURCE_INPUTS) $$(find $(ECO_PARTS:%=$(ECO_SOURCE_DIR)/%) -type f | LC_ALL=C sort)

$(FAST_SOURCE_STAMP): $(FAST_SOURCE_INPUTS) eco-source-always
	$(call eco_source_stamp,fast-source,$(FAST_DIR),$(FAST_HASHED))

$(FAST_SOURCE_DIR)/design.json: $(FAST_SOURCE_STAMP)
	$(call eco_source_copy,fast-source,$(ECO_SOURCE_DIR)/,$(FAST_DIR),$(FAST_SOURCE_DIR))

# DESIGN DESCRIPTION
# The grade's patched copy's description with the grade's clk_core period and functional SDC.
.PHONY: fast-source
fast-source: $(FAST_SOURCE_DIR)/design.json
	python3 scripts/grade_design_json.py --design $(FAST_SOURCE_DIR)/design.json --sdc flow/lmh_fast_func.sdc \
	  --output $(LMH_FAST_BUILD)/design.json

# FLOW
FAST_STAGES := synth floorplan scan pdn place stitch cts route final
.PHONY: fast fast-closure $(addprefix fast-,$(FAST_STAGES))
fast: fast-closure
$(addprefix fast-,$(FAST_STAGES)): fast-source
	$(LMH_FAST_MAKE) $(@:fast-%=%)

# CLOSURE
# The grade's last stage works on the routed and extracted database: each SRAM group's clock lead is read from the
# extraction and set by removing or adding a delay cell of its branch, and the touched nets are routed again.
LMH_FAST_CLOSURE := $(LMH_FAST_BUILD)/9_closure.odb
FAST_CLOSURE_INPUTS := flow/fast_closure.tcl flow/clock_lead.tcl flow/stream_gds.py flow/settings.tcl \
  flow/layout_settings.tcl flow/layout_shared.tcl flow/common.tcl flow/lmh_fast_func.sdc flow/lmh_fast_shift.sdc \
  $(LMH_FAST_SETTINGS) $(LMH_FAST_STEPS) $(LMH_FAST_PINS)
$(eval $(call lmh_stamp,closure,$(LMH_FAST_BUILD)/8_final.odb $(LMH_FAST_BUILD)/8_final.spef $(FAST_CLOSURE_INPUTS),$(LMH_FAST_BUILD)))

fast-closure: fast-final
	$(MAKE) --no-print-directory $(LMH_FAST_CLOSURE)

$(LMH_FAST_CLOSURE): $(LMH_FAST_BUILD)/stamps/closure.sha256
	LMH_BUILD=$(LMH_FAST_BUILD) $(FAST_OPENROAD) -log $(LMH_FAST_BUILD)/logs/9_closure.log flow/fast_closure.tcl
	$(call lmh_log_check,$(LMH_FAST_BUILD)/logs/9_closure.log)
	klayout -b -r flow/stream_gds.py -rd def_file=$(LMH_FAST_BUILD)/9_closure.def -rd gds_file=$(LMH_FAST_BUILD)/9_closure.gds \
	  > $(LMH_FAST_BUILD)/logs/9_gds.log 2>&1 || { tail -20 $(LMH_FAST_BUILD)/logs/9_gds.log; rm -f $@; exit 1; }

# SIGN-OFF CHECKS
.PHONY: check-function-fast check-early-fast
check-function-fast: fast-source
	$(SIGNOFF) run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function-fast

check-early-fast: fast-place
	$(SIGNOFF) run $(FAST_CONFIG) --early $(LMH_FAST_BUILD)/5_place.odb --out build/signoff-early-fast

# OWN CHECKS
# The grade keeps the base's floorplan, feed points and event pins, so their checks compare with the base's files.
.PHONY: check-floorplan-fast check-feed-points-fast check-pin-order-fast
check-floorplan-fast check-feed-points-fast: fast-source
	$(LMH_FAST_MAKE) $(@:%-fast=%)

check-pin-order-fast: fast-closure
	$(MAKE) --no-print-directory check-pin-order LMH_PIN_DB=$(LMH_FAST_CLOSURE)

# ROUTED GRADE CHECKS
# The grade's routed database with its own settings: the loop at 9.0 ns, the lead that the specification states,
# the base's die goals, and the spare cells as its stitch stage listed them.
FAST_OWN_CHECKS := four-state-fast scan-shift-fast check-clock-lead-fast check-layout-fast check-loop-fast \
  check-feed-points-fast check-pin-order-fast check-floorplan-fast check-spares-fast check-spare-reach-fast \
  check-hit-copies-fast check-proofs-fast check-clock-lead-fast-case
FAST_SPARES = $(MAKE) --no-print-directory SPARE_DB=$(LMH_FAST_CLOSURE) SPARE_LIST=$(LMH_FAST_BUILD)/spares.tsv \
  LMH_COMPACT_SETTINGS=$(LMH_FAST_SETTINGS)

.PHONY: fast-checks four-state-fast scan-shift-fast check-clock-lead-fast check-layout-fast check-loop-fast \
  check-spares-fast check-spare-reach-fast
fast-checks:
	status=0; for check in $(FAST_OWN_CHECKS); do $(MAKE) $$check || status=1; done; exit $$status

four-state-fast: fast-source
	$(MAKE) four-state VERIFY_DIR=build/verify-fast VERIFY_RTL="$(LMH_FAST_RTL)"

scan-shift-fast: fast-closure
	$(MAKE) scan-shift VERIFY_DIR=build/verify-fast SCAN_NETLIST=$(LMH_FAST_BUILD)/9_closure.v

check-clock-lead-fast check-layout-fast check-loop-fast: fast-closure
	$(LMH_FAST_MAKE) LMH_FINAL=9_closure $(@:%-fast=%)

check-spares-fast check-spare-reach-fast: fast-closure
	$(FAST_SPARES) $(@:%-fast=%-compact)

# TRIAL REPORTS
# Timing by path group after placement and after the tree stage in both modes, a global route of the tree stage's
# database, and the loop and clock lead checks on it with placement parasitics.
FAST_TRIAL := $(LMH_FAST_BUILD)/trial
FAST_OPENROAD = LMH_GRADE=fast LMH_LAYOUT_SETTINGS=$(LMH_FAST_SETTINGS) LMH_LAYOUT_STEPS=$(LMH_FAST_STEPS) THREADS=$(THREADS) \
  openroad -no_splash -exit -threads $(THREADS)
FAST_TRIAL_ENDPOINTS := gen_bank[0].u_bank.u_sram.u_macro/B_DIN[5] u_control.floored_bank[0]_reg/D \
  u_weights.weight[4][16]_reg/D gen_bank[0].u_bank.forward_one[4]_reg/D u_transform_b.product[3][21]_reg/D \
  u_ingest.event_data[8]_reg/D u_bin_map.radial_product[32]_reg/D

.PHONY: fast-trial
fast-trial: fast-cts
	@mkdir -p $(FAST_TRIAL)
	for run in place:5_1_stitch:0 cts:6_cts:1; do \
	  IFS=: read stage database tree <<< "$$run"; \
	  for mode in func shift; do \
	    REPORT_DB=$(LMH_FAST_BUILD)/$$database.odb REPORT_MODE=$$mode REPORT_TREE=$$tree \
	      REPORT_OUT=$(FAST_TRIAL)/$${stage}_$$mode LMH_BUILD=$(FAST_TRIAL) \
	      $(FAST_OPENROAD) -log $(FAST_TRIAL)/$${stage}_$$mode.log scripts/report_groups.tcl || exit 1; \
	  done; \
	done
	TRIAL_ENDPOINTS='$(FAST_TRIAL_ENDPOINTS)' LMH_BUILD=$(LMH_FAST_BUILD) \
	  $(FAST_OPENROAD) -log $(FAST_TRIAL)/global_route.log scripts/trial_global_route.tcl
	CHECK_DB=$(LMH_FAST_BUILD)/6_cts.odb LMH_BUILD=$(FAST_TRIAL) \
	  $(FAST_OPENROAD) -log $(FAST_TRIAL)/check_loop_cts.log scripts/check_loop.tcl
	CHECK_DB=$(LMH_FAST_BUILD)/6_cts.odb LMH_BUILD=$(FAST_TRIAL) \
	  $(FAST_OPENROAD) -log $(FAST_TRIAL)/check_clock_lead_cts.log scripts/check_clock_lead.tcl
	for report in place_func:9.0 cts_func:9.0 place_shift:40.0 cts_shift:40.0; do \
	  python3 scripts/path_groups.py --report $(FAST_TRIAL)/$${report%:*} --period $${report#*:} --hold-cells \
	    > $(FAST_TRIAL)/groups_$${report%:*}.txt || exit 1; \
	done
	cp $(LMH_FAST_BUILD)/reports/trial_global_route.setup.txt $(FAST_TRIAL)/groute.setup.txt
	cp $(LMH_FAST_BUILD)/reports/trial_global_route.hold.txt $(FAST_TRIAL)/groute.hold.txt
	python3 scripts/path_groups.py --report $(FAST_TRIAL)/groute --period 9.0 > $(FAST_TRIAL)/groups_groute.txt
	python3 scripts/layout_png.py $(LMH_FAST_BUILD)/5_1_stitch.odb $(FAST_TRIAL)/layout_place.png

# HIT REGISTER COPIES
# Synthesis merges equal registers, so the check reads every bank's copies of the forward hits in the netlist.
# The case synthesizes the grade's sources without the keep on the one-bit register module, and must fail.
FAST_COPIES_CASE := build/lmh-fast-cases/hit_no_keep
.PHONY: check-hit-copies-fast check-hit-copies-fast-case
check-hit-copies-fast: fast-synth
	python3 scripts/check_hit_copies.py --netlist $(LMH_FAST_BUILD)/1_synth.v

check-hit-copies-fast-case: fast-source
	@rm -rf $(FAST_COPIES_CASE) && mkdir -p $(FAST_COPIES_CASE)/logs
	cp -R $(FAST_SOURCE_DIR)/rtl $(FAST_COPIES_CASE)/rtl
	sed -i -f tests/cases/fast_hit_no_keep.sed $(FAST_COPIES_CASE)/rtl/lmh_bank.sv
	@! grep -q keep_hierarchy $(FAST_COPIES_CASE)/rtl/lmh_bank.sv || { echo "the case kept the keep"; exit 1; }
	TMPDIR=/tmp LMH_BUILD=$(FAST_COPIES_CASE) LMH_GRADE=fast \
	  LMH_RTL_FILES="$$(for file in $(LMH_FAST_RTL); do echo $(FAST_COPIES_CASE)/rtl/$${file##*/}; done)" \
	  yosys -q -l $(FAST_COPIES_CASE)/logs/1_synth.log -c flow/synth.tcl
	@if python3 scripts/check_hit_copies.py --netlist $(FAST_COPIES_CASE)/1_synth.v > $(FAST_COPIES_CASE)/check.out 2>&1; then \
	  cat $(FAST_COPIES_CASE)/check.out; echo "the copy check passed a netlist synthesized without the keep"; exit 1; fi
	@grep -m 3 '^FAIL hit copies: gen_bank' $(FAST_COPIES_CASE)/check.out || \
	  { cat $(FAST_COPIES_CASE)/check.out; echo "the copy check failed, but not on a missing copy"; exit 1; }
	@echo "the copy check fails on a netlist synthesized without the keep, as it must"

# The loop's depth and timing on the synthesized netlist, with no wires and ideal clocks, for each bank.
.PHONY: report-loop-fast
report-loop-fast: fast-synth
	@mkdir -p $(LMH_FAST_BUILD)/reports
	LOOP_NETLIST=$(LMH_FAST_BUILD)/1_synth.v LMH_BUILD=$(LMH_FAST_BUILD)/trial $(FAST_OPENROAD) \
	  -log $(LMH_FAST_BUILD)/logs/loop_unwired.log scripts/loop_unwired.tcl
	grep '^LOOP' $(LMH_FAST_BUILD)/logs/loop_unwired.log > $(LMH_FAST_BUILD)/reports/loop_unwired.txt

# The case states a 0.5 ns lead in a copy of the specification, and the lead check must refuse the grade's 0.8 ns.
FAST_LEAD_CASE := build/lmh-fast-cases/lead_spec
.PHONY: check-clock-lead-fast-case
check-clock-lead-fast-case: fast-closure
	@rm -rf $(FAST_LEAD_CASE) && mkdir -p $(FAST_LEAD_CASE)
	sed -f tests/cases/fast_lead_spec.sed doc/spec.rst > $(FAST_LEAD_CASE)/spec.rst
	@! cmp -s doc/spec.rst $(FAST_LEAD_CASE)/spec.rst || { echo "the case left the specification's lead as it is"; exit 1; }
	@if CHECK_SPEC=$(FAST_LEAD_CASE)/spec.rst CHECK_DB=$(LMH_FAST_CLOSURE) CHECK_SPEF=$(LMH_FAST_BUILD)/9_closure.spef \
	  LMH_BUILD=$(FAST_LEAD_CASE) $(FAST_OPENROAD) -log $(FAST_LEAD_CASE)/check.log scripts/check_clock_lead.tcl \
	  > /dev/null 2>&1; then echo "check_clock_lead passed a lead that the specification does not state"; exit 1; fi
	@grep -q 'INFO lead: .* states 0.5 ns' $(FAST_LEAD_CASE)/check.log && grep -q '^FAIL lead: ' $(FAST_LEAD_CASE)/check.log || \
	  { echo "check_clock_lead failed, but not on the stated lead"; exit 1; }
	@echo "check_clock_lead fails on a lead that the specification does not state, as it must"
