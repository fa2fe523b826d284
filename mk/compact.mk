# COMPACT DERIVATIVE SETTINGS
# The floor-at-zero revision's patched sources (mk/eco_source.mk), laid out by the whole flow in the second
# chip's slot of at most 2,900 x 1,500 um. Every stage, check and file of the base is reused with the build
# folder, the layout settings, the feed-point file and the event pin table of the derivative.
LMH_COMPACT_BUILD := build/lmh-compact
LMH_COMPACT_SETTINGS := flow/layout_compact.tcl
LMH_COMPACT_FEED := signoff/lmh-compact.feed.toml
LMH_COMPACT_PINS := doc/event_pins_compact.rst
COMPACT_CONFIG := signoff/lmh-compact.toml
LMH_COMPACT_MAKE = $(MAKE) --no-print-directory LMH_BUILD=$(LMH_COMPACT_BUILD) \
  LMH_LAYOUT_SETTINGS=$(LMH_COMPACT_SETTINGS) LMH_FEED_FILE=$(LMH_COMPACT_FEED) LMH_FEED_PREFIX=compact- \
  LMH_CHECK_SETTINGS=scripts/check_compact.tcl LMH_RTL="$(LMH_ECO_RTL)"

# FLOW
# compact-STAGE runs the base's stage on the derivative, after the patched sources are made.
COMPACT_STAGES := synth floorplan scan pdn place stitch cts route final
.PHONY: compact $(addprefix compact-,$(COMPACT_STAGES))
compact: compact-final
$(addprefix compact-,$(COMPACT_STAGES)): eco-source
	$(LMH_COMPACT_MAKE) $(@:compact-%=%)

# DERIVED FILES
# The derivative's own feed points and event pin table; release 1.0's files are never written from it.
.PHONY: compact-feed-points compact-pin-order compact-layout-png
compact-feed-points: eco-source
	$(LMH_COMPACT_MAKE) feed-points

compact-pin-order: compact-final
	$(MAKE) --no-print-directory pin-order LMH_PIN_DB=$(LMH_COMPACT_BUILD)/8_final.odb \
	  LMH_PIN_TABLE=$(LMH_COMPACT_PINS) LMH_PIN_PREFIX=compact-

compact-layout-png: compact-final
	python3 scripts/layout_png.py $(LMH_COMPACT_BUILD)/8_final.odb runs/layout_compact.png

# OWN CHECKS
# The derivative's floorplan and layout checks read its settings: the slot, and its own first figures.
COMPACT_OWN_CHECKS := four-state-compact scan-shift-compact check-clock-lead-compact check-layout-compact \
  check-loop-compact check-feed-points-compact check-pin-order-compact check-floorplan-compact

.PHONY: compact-checks $(COMPACT_OWN_CHECKS)
compact-checks:
	status=0; for check in $(COMPACT_OWN_CHECKS); do $(MAKE) $$check || status=1; done; exit $$status

four-state-compact: eco-source
	$(MAKE) four-state VERIFY_DIR=build/verify-compact VERIFY_RTL="$(LMH_ECO_RTL)"

scan-shift-compact: compact-final
	$(MAKE) scan-shift VERIFY_DIR=build/verify-compact SCAN_NETLIST=$(LMH_COMPACT_BUILD)/8_final.v

check-clock-lead-compact check-layout-compact check-loop-compact check-feed-points-compact \
check-floorplan-compact: eco-source
	$(LMH_COMPACT_MAKE) $(@:%-compact=%)

check-pin-order-compact: compact-final
	$(MAKE) --no-print-directory check-pin-order LMH_PIN_DB=$(LMH_COMPACT_BUILD)/8_final.odb \
	  LMH_PIN_TABLE=$(LMH_COMPACT_PINS) LMH_PIN_PREFIX=compact-

# CASES
# Each check that reads the derivative's settings is seen to fail on a bad input of the derivative.
.PHONY: compact-cases check-floorplan-compact-case check-layout-compact-case
compact-cases: check-floorplan-compact-case check-layout-compact-case
check-floorplan-compact-case check-layout-compact-case: eco-source
	$(LMH_COMPACT_MAKE) $(@:%-compact-case=%-slot-case)
