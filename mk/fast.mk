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
