# FLOW SETTINGS
THREADS ?= 8
LMH_BUILD ?= build/lmh
LMH_TOP_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
LMH_RTL ?= $(if $(LMH_TOP_FILES),$(LMH_TOP_FILES),$(sort $(wildcard rtl/*.sv)))
# A derivative layout names its own settings file (flow/common.tcl); the base leaves it empty.
LMH_LAYOUT_SETTINGS ?=
LMH_FEED_FILE ?= signoff/lmh.feed.toml
LMH_FEED_PREFIX ?=
LMH_CHECK_SETTINGS ?=
LMH_LAYOUT_STEPS ?=
# The routed checks read the final stage's database, or a later one that a layout names.
LMH_FINAL ?= 8_final
# The clock grade selects the clk_core period and the SDC pair (flow/settings.tcl).
LMH_GRADE ?= base
LMH_SDC_PREFIX := flow/lmh_$(if $(filter base,$(LMH_GRADE)),,$(LMH_GRADE)_)
LMH_SDC := $(LMH_SDC_PREFIX)func.sdc $(LMH_SDC_PREFIX)shift.sdc
LMH_OPENROAD = LMH_BUILD=$(LMH_BUILD) LMH_LAYOUT_SETTINGS=$(LMH_LAYOUT_SETTINGS) LMH_CHECK_SETTINGS=$(LMH_CHECK_SETTINGS) \
  LMH_LAYOUT_STEPS=$(LMH_LAYOUT_STEPS) LMH_GRADE=$(LMH_GRADE) THREADS=$(THREADS) openroad -no_splash -exit -threads $(THREADS)
# A layout's settings may read files of their own (LMH_LAYOUT_FILES), which the stamps count too.
LMH_LAYOUT_FILES ?=
LMH_COMMON := flow/settings.tcl flow/layout_settings.tcl flow/layout_shared.tcl flow/common.tcl $(LMH_SDC) $(LMH_LAYOUT_SETTINGS) \
  $(LMH_LAYOUT_FILES)

# A constraint that names nothing shows only as an STA warning, so every stage log is searched for one.
define lmh_log_check
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(1); then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, never for a date alone.
# Stamp $(1) over the files $(2), in the build folder $(3) if given.
define lmh_stamp
$(or $(3),$(LMH_BUILD))/stamps/$(1).sha256: $(2) lmh-always
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: lmh-always
lmh-always:

# Synthesis takes the clk_core period from the grade's functional SDC.
$(eval $(call lmh_stamp,synth,$(LMH_RTL) flow/synth.tcl flow/abc.script flow/settings.tcl $(LMH_SDC_PREFIX)func.sdc))
$(eval $(call lmh_stamp,floorplan,$(LMH_BUILD)/1_synth.v flow/floorplan.tcl $(LMH_COMMON)))
$(eval $(call lmh_stamp,scan,$(LMH_BUILD)/2_floorplan.odb flow/scan_replace.tcl $(LMH_COMMON)))
$(eval $(call lmh_stamp,pdn,$(LMH_BUILD)/3_scan.odb flow/pdn.tcl $(LMH_COMMON)))
$(eval $(call lmh_stamp,place,$(LMH_BUILD)/4_pdn.odb flow/place.tcl $(LMH_COMMON)))
$(eval $(call lmh_stamp,stitch,$(LMH_BUILD)/5_place.odb flow/scan_stitch.tcl flow/spares.tcl $(LMH_COMMON)))
$(eval $(call lmh_stamp,cts,$(LMH_BUILD)/5_1_stitch.odb flow/cts.tcl flow/clock_lead.tcl $(LMH_COMMON) $(LMH_LAYOUT_STEPS)))
$(eval $(call lmh_stamp,route,$(LMH_BUILD)/6_cts.odb flow/route.tcl flow/clock_lead.tcl $(LMH_COMMON) $(LMH_LAYOUT_STEPS)))
$(eval $(call lmh_stamp,final,$(LMH_BUILD)/7_route.odb flow/final.tcl flow/stream_gds.py $(LMH_COMMON)))

# STAGES
$(LMH_BUILD)/1_synth.v: $(LMH_BUILD)/stamps/synth.sha256
	@mkdir -p $(LMH_BUILD)/logs
	TMPDIR=/tmp LMH_BUILD=$(LMH_BUILD) LMH_GRADE=$(LMH_GRADE) LMH_RTL_FILES="$(LMH_RTL)" \
	  yosys -q -l $(LMH_BUILD)/logs/1_synth.log -c flow/synth.tcl
	@touch $@

$(LMH_BUILD)/2_floorplan.odb: $(LMH_BUILD)/stamps/floorplan.sha256
	@mkdir -p $(LMH_BUILD)/logs
	$(LMH_OPENROAD) -log $(LMH_BUILD)/logs/2_floorplan.log flow/floorplan.tcl
	$(call lmh_log_check,$(LMH_BUILD)/logs/2_floorplan.log)

$(LMH_BUILD)/3_scan.odb: $(LMH_BUILD)/stamps/scan.sha256
	$(LMH_OPENROAD) -log $(LMH_BUILD)/logs/3_scan.log flow/scan_replace.tcl
	$(call lmh_log_check,$(LMH_BUILD)/logs/3_scan.log)

$(LMH_BUILD)/4_pdn.odb: $(LMH_BUILD)/stamps/pdn.sha256
	$(LMH_OPENROAD) -log $(LMH_BUILD)/logs/4_pdn.log flow/pdn.tcl
	$(call lmh_log_check,$(LMH_BUILD)/logs/4_pdn.log)

$(LMH_BUILD)/5_place.odb: $(LMH_BUILD)/stamps/place.sha256
	$(LMH_OPENROAD) -log $(LMH_BUILD)/logs/5_place.log flow/place.tcl
	$(call lmh_log_check,$(LMH_BUILD)/logs/5_place.log)

$(LMH_BUILD)/5_1_stitch.odb: $(LMH_BUILD)/stamps/stitch.sha256
	$(LMH_OPENROAD) -log $(LMH_BUILD)/logs/5_1_stitch.log flow/scan_stitch.tcl
	$(call lmh_log_check,$(LMH_BUILD)/logs/5_1_stitch.log)

$(LMH_BUILD)/6_cts.odb: $(LMH_BUILD)/stamps/cts.sha256
	$(LMH_OPENROAD) -log $(LMH_BUILD)/logs/6_cts.log flow/cts.tcl
	$(call lmh_log_check,$(LMH_BUILD)/logs/6_cts.log)

$(LMH_BUILD)/7_route.odb: $(LMH_BUILD)/stamps/route.sha256
	$(LMH_OPENROAD) -log $(LMH_BUILD)/logs/7_route.log flow/route.tcl
	$(call lmh_log_check,$(LMH_BUILD)/logs/7_route.log)

# The final stage writes the database, DEF, netlist and SDC, and streams the GDS from that DEF.
$(LMH_BUILD)/8_final.odb: $(LMH_BUILD)/stamps/final.sha256
	$(LMH_OPENROAD) -log $(LMH_BUILD)/logs/8_final.log flow/final.tcl
	$(call lmh_log_check,$(LMH_BUILD)/logs/8_final.log)
	klayout -b -r flow/stream_gds.py -rd def_file=$(LMH_BUILD)/8_final.def -rd gds_file=$(LMH_BUILD)/8_final.gds \
	  > $(LMH_BUILD)/logs/8_gds.log 2>&1 || { tail -20 $(LMH_BUILD)/logs/8_gds.log; rm -f $@; exit 1; }

.PHONY: synth floorplan scan pdn place stitch cts route final
synth: $(LMH_BUILD)/1_synth.v
floorplan: $(LMH_BUILD)/2_floorplan.odb
scan: $(LMH_BUILD)/3_scan.odb
pdn: $(LMH_BUILD)/4_pdn.odb
place: $(LMH_BUILD)/5_place.odb
stitch: $(LMH_BUILD)/5_1_stitch.odb
cts: $(LMH_BUILD)/6_cts.odb
route: $(LMH_BUILD)/7_route.odb
final: $(LMH_BUILD)/8_final.odb

# CHECKS
.PHONY: check-floorplan check-floorplan-case layout-png ci-flow feed-points check-feed-points check-feed-points-case \
  pin-places check-pin-places
check-floorplan: $(LMH_BUILD)/5_place.odb
	CHECK_DB=$(LMH_BUILD)/5_place.odb $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The case turns one bank the wrong way, and the check must name it.
check-floorplan-case: $(LMH_BUILD)/5_place.odb
	@mkdir -p $(LMH_BUILD)/cases
	LMH_CASE_IN=$(LMH_BUILD)/5_place.odb LMH_CASE_OUT=$(LMH_BUILD)/cases/flipped_bank.odb \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/case_flipped_bank.log tests/cases/flipped_bank.tcl
	@if CHECK_DB=$(LMH_BUILD)/cases/flipped_bank.odb \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/check_flipped_bank.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a flipped bank"; exit 1; fi
	@grep -q 'FAIL orientation' $(LMH_BUILD)/logs/check_flipped_bank.log || \
	  { echo "check_floorplan failed, but not on the orientation"; exit 1; }
	@echo "check_floorplan fails on a flipped bank, as it must"

# A derivative's cases grow the die past its slot, and the floorplan and layout checks must name the slot.
# Run the case on the database $(1) with the check $(2), named $(3).
define lmh_slot_case
	@mkdir -p $(LMH_BUILD)/cases
	LMH_CASE_IN=$(1) LMH_CASE_OUT=$(LMH_BUILD)/cases/die_over_slot_$(3).odb \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/case_die_over_slot_$(3).log tests/cases/die_over_slot.tcl
	@if CHECK_DB=$(LMH_BUILD)/cases/die_over_slot_$(3).odb \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/check_$(3)_over_slot.log scripts/$(2); then \
	  echo "$(2) passed a die over the slot"; exit 1; fi
	@grep -q 'FAIL slot' $(LMH_BUILD)/logs/check_$(3)_over_slot.log || \
	  { echo "$(2) failed, but not on the slot"; exit 1; }
	@echo "$(2) fails on a die over the slot, as it must"
endef

.PHONY: check-floorplan-slot-case check-layout-slot-case
check-floorplan-slot-case: $(LMH_BUILD)/5_place.odb
	$(call lmh_slot_case,$(LMH_BUILD)/5_place.odb,check_floorplan.tcl,floorplan)

check-layout-slot-case: $(LMH_BUILD)/8_final.odb
	$(call lmh_slot_case,$(LMH_BUILD)/8_final.odb,check_layout.tcl,layout)

# ROUTED DESIGN CHECKS
.PHONY: check-clock-lead check-clock-lead-case check-layout check-layout-case check-loop check-loop-case
check-clock-lead: $(LMH_BUILD)/$(LMH_FINAL).odb
	CHECK_DB=$(LMH_BUILD)/$(LMH_FINAL).odb CHECK_SPEF=$(LMH_BUILD)/$(LMH_FINAL).spef \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/check_clock_lead.log scripts/check_clock_lead.tcl

# The case moves one bank's SRAM clock pins onto a register leaf, and the check must name the lost lead.
check-clock-lead-case: $(LMH_BUILD)/6_cts.odb
	@mkdir -p $(LMH_BUILD)/cases
	LMH_CASE_IN=$(LMH_BUILD)/6_cts.odb LMH_CASE_OUT=$(LMH_BUILD)/cases/late_sram_clock.odb \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/case_late_sram_clock.log tests/cases/late_sram_clock.tcl
	@if CHECK_DB=$(LMH_BUILD)/cases/late_sram_clock.odb \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/check_late_sram_clock.log scripts/check_clock_lead.tcl; then \
	  echo "check_clock_lead passed a bank clocked with the registers"; exit 1; fi
	@grep -q 'FAIL lead: .*gen_bank.0.' $(LMH_BUILD)/logs/check_late_sram_clock.log || \
	  { echo "check_clock_lead failed, but not on bank 0's lead"; exit 1; }
	@echo "check_clock_lead fails on a bank clocked with the registers, as it must"

check-layout: $(LMH_BUILD)/$(LMH_FINAL).odb
	CHECK_DB=$(LMH_BUILD)/$(LMH_FINAL).odb $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/check_layout.log scripts/check_layout.tcl

# The case draws a supply strap on TopMetal2, and the check must find it.
check-layout-case: $(LMH_BUILD)/8_final.odb
	@mkdir -p $(LMH_BUILD)/cases
	LMH_CASE_IN=$(LMH_BUILD)/8_final.odb LMH_CASE_OUT=$(LMH_BUILD)/cases/topmetal2_strap.odb \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/case_topmetal2_strap.log tests/cases/topmetal2_strap.tcl
	@if CHECK_DB=$(LMH_BUILD)/cases/topmetal2_strap.odb \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/check_topmetal2_strap.log scripts/check_layout.tcl; then \
	  echo "check_layout passed a TopMetal2 strap"; exit 1; fi
	@grep -q 'FAIL topmetal2' $(LMH_BUILD)/logs/check_topmetal2_strap.log || \
	  { echo "check_layout failed, but not on TopMetal2"; exit 1; }
	@echo "check_layout fails on a TopMetal2 strap, as it must"

check-loop: $(LMH_BUILD)/$(LMH_FINAL).odb
	CHECK_DB=$(LMH_BUILD)/$(LMH_FINAL).odb CHECK_SPEF=$(LMH_BUILD)/$(LMH_FINAL).spef \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/check_loop.log scripts/check_loop.tcl

# The case gives bank 3's loop two cycles, and the check must refuse it.
check-loop-case: $(LMH_BUILD)/8_final.odb
	@if CHECK_DB=$(LMH_BUILD)/8_final.odb CHECK_SPEF=$(LMH_BUILD)/8_final.spef CHECK_EXTRA_SDC=tests/cases/loop_multicycle.sdc \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/check_loop_multicycle.log scripts/check_loop.tcl; then \
	  echo "check_loop passed a two-cycle loop"; exit 1; fi
	@grep -q 'FAIL loop: bank 3, slow setup: 2 cycle' $(LMH_BUILD)/logs/check_loop_multicycle.log || \
	  { echo "check_loop failed, but not on bank 3's loop"; exit 1; }
	@echo "check_loop fails on a two-cycle loop, as it must"

layout-png: $(LMH_BUILD)/8_final.odb
	@mkdir -p runs
	python3 scripts/layout_png.py $(LMH_BUILD)/8_final.odb runs/layout.png

# FEED POINTS
# The static drop is judged with the chip's feed points on the block's straps (integration notes, Power).
# feed-points writes the committed list from the grid; check-feed-points fails when the grid has moved.
feed-points: $(LMH_BUILD)/4_pdn.odb
	FEED_PREFIX=$(LMH_FEED_PREFIX) FEED_DB=$(LMH_BUILD)/4_pdn.odb FEED_OUT=$(LMH_FEED_FILE) $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/feed_points.log scripts/feed_points.tcl

check-feed-points: $(LMH_BUILD)/4_pdn.odb
	FEED_PREFIX=$(LMH_FEED_PREFIX) FEED_DB=$(LMH_BUILD)/4_pdn.odb FEED_OUT=$(LMH_BUILD)/lmh.feed.toml $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/check_feed_points.log scripts/feed_points.tcl
	cmp $(LMH_BUILD)/lmh.feed.toml $(LMH_FEED_FILE) || { echo "$(LMH_FEED_FILE) is not the grid's: run make feed-points"; exit 1; }

# The case compares the grid's list with a copy in which one point has moved, and the comparison must fail.
check-feed-points-case: $(LMH_BUILD)/4_pdn.odb
	@mkdir -p $(LMH_BUILD)/cases
	FEED_PREFIX=$(LMH_FEED_PREFIX) FEED_DB=$(LMH_BUILD)/4_pdn.odb FEED_OUT=$(LMH_BUILD)/lmh.feed.toml $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/check_feed_points.log scripts/feed_points.tcl
	sed -f tests/cases/feed_point_moved.sed $(LMH_BUILD)/lmh.feed.toml > $(LMH_BUILD)/cases/lmh.feed.toml
	if cmp $(LMH_BUILD)/lmh.feed.toml $(LMH_BUILD)/cases/lmh.feed.toml; then echo "CASE check-feed-points: a moved point was not seen"; exit 1; \
	else echo "CASE check-feed-points: the moved point fails the comparison, as it must"; fi

ci-flow: place check-floorplan check-floorplan-case

# PIN PLACES
# A layout that keeps the base's pins reads their places from flow/lmh_pin_places.tsv. pin-places writes it from
# the base's routed database, and check-pin-places fails when the database's pins differ from it.
pin-places: $(LMH_BUILD)/8_final.odb
	PIN_PLACES_DB=$(LMH_BUILD)/8_final.odb PIN_PLACES_OUT=flow/lmh_pin_places.tsv \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/pin_places.log scripts/pin_places.tcl

check-pin-places: $(LMH_BUILD)/8_final.odb
	PIN_PLACES_DB=$(LMH_BUILD)/8_final.odb PIN_PLACES_OUT=$(LMH_BUILD)/lmh_pin_places.tsv \
	  $(LMH_OPENROAD) -log $(LMH_BUILD)/logs/check_pin_places.log scripts/pin_places.tcl
	cmp $(LMH_BUILD)/lmh_pin_places.tsv flow/lmh_pin_places.tsv || \
	  { echo "flow/lmh_pin_places.tsv is not the pins of $(LMH_BUILD)/8_final.odb: run make pin-places"; exit 1; }
	@echo "check-pin-places: $(LMH_BUILD)/8_final.odb has the pins of flow/lmh_pin_places.tsv"
