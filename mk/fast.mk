# FASTER GRADE SETTINGS
# clk_core at 9.0 ns in the base's outline, pins, grid and feed points, laid out from the floor revision's patched
# sources by the base's stages with the grade's SDC pair and layout settings.
LMH_FAST_BUILD := build/lmh-fast
LMH_FAST_SETTINGS := flow/layout_fast.tcl
FAST_CONFIG := signoff/lmh-fast.toml
LMH_FAST_MAKE = $(MAKE) --no-print-directory LMH_BUILD=$(LMH_FAST_BUILD) LMH_GRADE=fast \
  LMH_LAYOUT_SETTINGS=$(LMH_FAST_SETTINGS) LMH_RTL="$(LMH_ECO_RTL)"

# DESIGN DESCRIPTION
# The floor revision's description with the grade's clk_core period and functional SDC.
.PHONY: fast-source
fast-source: eco-source
	@mkdir -p $(LMH_FAST_BUILD)
	python3 scripts/grade_design_json.py --design $(ECO_SOURCE_DIR)/design.json --sdc flow/lmh_fast_func.sdc \
	  --output $(LMH_FAST_BUILD)/design.json

# FLOW
FAST_STAGES := synth floorplan scan pdn place stitch cts route final
.PHONY: fast $(addprefix fast-,$(FAST_STAGES))
fast: fast-final
$(addprefix fast-,$(FAST_STAGES)): fast-source
	$(LMH_FAST_MAKE) $(@:fast-%=%)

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

check-pin-order-fast: fast-place
	$(MAKE) --no-print-directory check-pin-order LMH_PIN_DB=$(LMH_FAST_BUILD)/5_place.odb

# TRIAL REPORTS
# Timing by path group after placement and after the tree stage in both modes, a global route of the tree stage's
# database, and the loop and clock lead checks on it with placement parasitics.
FAST_TRIAL := $(LMH_FAST_BUILD)/trial
FAST_OPENROAD = LMH_GRADE=fast LMH_LAYOUT_SETTINGS=$(LMH_FAST_SETTINGS) THREADS=$(THREADS) \
  openroad -no_splash -exit -threads $(THREADS)
FAST_TRIAL_ENDPOINTS := gen_bank[0].u_bank.u_sram.u_macro/B_DIN[5] u_control.floored_reg/D \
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
