# ECO SETTINGS
# The floor-at-zero revision: the patched sources (mk/eco_source.mk) are synthesized as the base is, and the
# changed logic is brought into the frozen base's final database by flow/eco.tcl.
THREADS ?= 8
LMH_BUILD ?= build/lmh
LMH_ECO_BUILD ?= build/lmh-eco
LMH_ECO_OPENROAD = LMH_BUILD=$(LMH_ECO_BUILD) THREADS=$(THREADS) openroad -no_splash -exit -threads $(THREADS)
LMH_ECO_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE_DIR)/design.json"))["files"]))')
LMH_ECO_HAND := $(foreach bank,0 1 2 3 4 5 6 7,--hand '\bank_floor[$(bank)]')
LMH_ECO_INPUTS := $(LMH_BUILD)/8_final.odb $(LMH_BUILD)/8_final.spef $(LMH_ECO_BUILD)/eco_cones.tcl flow/eco.tcl flow/eco_common.tcl \
  flow/stream_gds.py $(LMH_COMMON)

# CONTENT STAMPS
# Each step reruns when the hash of its inputs changes, never for a date alone.
$(LMH_ECO_BUILD)/stamps/synth.sha256: $(ECO_SOURCE_DIR)/design.json flow/synth.tcl flow/abc.script flow/settings.tcl lmh-always
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(LMH_ECO_RTL) flow/synth.tcl flow/abc.script flow/settings.tcl flow/lmh_func.sdc > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(eval $(call lmh_stamp,eco_cones,$(LMH_BUILD)/1_synth.v $(LMH_ECO_BUILD)/1_synth.v scripts/eco_cones.py,$(LMH_ECO_BUILD)))
$(eval $(call lmh_stamp,eco,$(LMH_ECO_INPUTS),$(LMH_ECO_BUILD)))

# PATCHED SYNTHESIS
$(LMH_ECO_BUILD)/1_synth.v: $(LMH_ECO_BUILD)/stamps/synth.sha256
	@mkdir -p $(LMH_ECO_BUILD)/logs
	TMPDIR=/tmp LMH_BUILD=$(LMH_ECO_BUILD) LMH_RTL_FILES="$(LMH_ECO_RTL)" \
	  yosys -q -l $(LMH_ECO_BUILD)/logs/1_synth.log -c flow/synth.tcl
	@touch $@

# IMPORTED LOGIC
# The flag register's and the STATUS read bit's input cones, cut where the base has a net of the same name.
$(LMH_ECO_BUILD)/eco_cones.tcl: $(LMH_ECO_BUILD)/stamps/eco_cones.sha256
	python3 scripts/eco_cones.py --base $(LMH_BUILD)/1_synth.v --patched $(LMH_ECO_BUILD)/1_synth.v \
	  --register '\u_core_cdc.rdata[3]_reg' --register '\u_control.floored_reg' $(LMH_ECO_HAND) --output $@

# ECO STAGE
# One session edits, places, routes and extracts, then the GDS is streamed from its DEF as the final stage does.
$(LMH_ECO_BUILD)/9_eco.odb: $(LMH_ECO_BUILD)/stamps/eco.sha256
	@mkdir -p $(LMH_ECO_BUILD)/logs
	LMH_ECO_BASE_DB=$(LMH_BUILD)/8_final.odb LMH_ECO_BASE_SPEF=$(LMH_BUILD)/8_final.spef \
	  LMH_ECO_CONES=$(LMH_ECO_BUILD)/eco_cones.tcl \
	  $(LMH_ECO_OPENROAD) -log $(LMH_ECO_BUILD)/logs/9_eco.log flow/eco.tcl || { rm -f $@; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(LMH_ECO_BUILD)/logs/9_eco.log \
	  | grep -v -E 'STA-16[0-9]{2}.*\.spef'; then \
	  echo "$(LMH_ECO_BUILD)/logs/9_eco.log: a constraint matches nothing"; rm -f $@; exit 1; fi
	klayout -b -r flow/stream_gds.py -rd def_file=$(LMH_ECO_BUILD)/9_eco.def -rd gds_file=$(LMH_ECO_BUILD)/9_eco.gds \
	  > $(LMH_ECO_BUILD)/logs/9_gds.log 2>&1 || { tail -20 $(LMH_ECO_BUILD)/logs/9_gds.log; rm -f $@; exit 1; }

.PHONY: eco eco-synth
eco-synth: $(LMH_ECO_BUILD)/1_synth.v
eco: $(LMH_ECO_BUILD)/9_eco.odb

# ECO REVISION CHECKS
# The project's own scripts, run on the ECO's database, extraction, netlist and patched sources.
LMH_ECO_DB := $(LMH_ECO_BUILD)/9_eco.odb
LMH_ECO_SPEF := $(LMH_ECO_BUILD)/9_eco.spef
ECO_OWN_CHECKS := four-state-eco scan-shift-eco check-clock-lead-eco check-layout-eco check-loop-eco \
  check-feed-points-eco check-pin-order-eco

.PHONY: eco-checks $(ECO_OWN_CHECKS)
eco-checks:
	status=0; for check in $(ECO_OWN_CHECKS); do $(MAKE) $$check || status=1; done; exit $$status

four-state-eco: $(ECO_SOURCE_DIR)/design.json
	$(MAKE) four-state VERIFY_DIR=build/verify-eco VERIFY_RTL="$(LMH_ECO_RTL)"

scan-shift-eco: $(LMH_ECO_DB)
	$(MAKE) scan-shift VERIFY_DIR=build/verify-eco SCAN_NETLIST=$(LMH_ECO_BUILD)/9_eco.v

check-clock-lead-eco: $(LMH_ECO_DB)
	CHECK_DB=$(LMH_ECO_DB) CHECK_SPEF=$(LMH_ECO_SPEF) \
	  $(LMH_ECO_OPENROAD) -log $(LMH_ECO_BUILD)/logs/check_clock_lead.log scripts/check_clock_lead.tcl

check-layout-eco: $(LMH_ECO_DB)
	CHECK_DB=$(LMH_ECO_DB) $(LMH_ECO_OPENROAD) -log $(LMH_ECO_BUILD)/logs/check_layout.log scripts/check_layout.tcl

check-loop-eco: $(LMH_ECO_DB)
	CHECK_DB=$(LMH_ECO_DB) CHECK_SPEF=$(LMH_ECO_SPEF) \
	  $(LMH_ECO_OPENROAD) -log $(LMH_ECO_BUILD)/logs/check_loop.log scripts/check_loop.tcl

check-feed-points-eco: $(LMH_ECO_DB)
	FEED_DB=$(LMH_ECO_DB) FEED_OUT=$(LMH_ECO_BUILD)/lmh.feed.toml \
	  $(LMH_ECO_OPENROAD) -log $(LMH_ECO_BUILD)/logs/check_feed_points.log scripts/feed_points.tcl
	cmp $(LMH_ECO_BUILD)/lmh.feed.toml signoff/lmh.feed.toml || { echo "the ECO database's grid is not the base's"; exit 1; }

check-pin-order-eco: $(LMH_ECO_DB)
	$(MAKE) check-pin-order LMH_PIN_DB=$(LMH_ECO_DB)
