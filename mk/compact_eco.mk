# METAL-ONLY ECO SETTINGS
# STATUS[4] on the compact derivative's final database, wired from its spare cells by flow/compact_eco.tcl. The
# patched sources (mk/saturated_source.mk) are synthesized only as the reference of the equivalence check.
LMH_COMPACT_ECO_BUILD := build/lmh-compact-eco
COMPACT_ECO_CONFIG := signoff/lmh-compact-eco.toml
LMH_COMPACT_ECO_OPENROAD = LMH_BUILD=$(LMH_COMPACT_ECO_BUILD) LMH_LAYOUT_SETTINGS=$(LMH_COMPACT_SETTINGS) \
  LMH_CHECK_SETTINGS=scripts/check_compact.tcl THREADS=$(THREADS) openroad -no_splash -exit -threads $(THREADS)
LMH_COMPACT_ECO_INPUTS := $(LMH_COMPACT_BUILD)/8_final.odb $(LMH_COMPACT_BUILD)/spares.tsv \
  $(foreach corner,slow typ fast,$(LMH_COMPACT_BUILD)/8_final_$(corner).spef) flow/compact_eco.tcl flow/eco_common.tcl flow/stream_gds.py \
  $(LMH_COMMON) $(LMH_COMPACT_SETTINGS)

# CONTENT STAMPS
$(LMH_COMPACT_ECO_BUILD)/stamps/synth.sha256: $(COMPACT_ECO_SOURCE_DIR)/design.json flow/synth.tcl flow/abc.script \
  flow/settings.tcl lmh-always
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(LMH_COMPACT_ECO_RTL) flow/synth.tcl flow/abc.script flow/settings.tcl flow/lmh_func.sdc > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(eval $(call lmh_stamp,metal_eco,$(LMH_COMPACT_ECO_INPUTS),$(LMH_COMPACT_ECO_BUILD)))

# REFERENCE SYNTHESIS
$(LMH_COMPACT_ECO_BUILD)/1_synth.v: $(LMH_COMPACT_ECO_BUILD)/stamps/synth.sha256
	@mkdir -p $(LMH_COMPACT_ECO_BUILD)/logs
	TMPDIR=/tmp LMH_BUILD=$(LMH_COMPACT_ECO_BUILD) LMH_RTL_FILES="$(LMH_COMPACT_ECO_RTL)" \
	  yosys -q -l $(LMH_COMPACT_ECO_BUILD)/logs/1_synth.log -c flow/synth.tcl
	@touch $@

# ECO STAGE
# One session rewires the spares, routes the touched nets and extracts; the GDS is streamed from its DEF.
$(LMH_COMPACT_ECO_BUILD)/9_eco.odb: $(LMH_COMPACT_ECO_BUILD)/stamps/metal_eco.sha256
	@mkdir -p $(LMH_COMPACT_ECO_BUILD)/logs
	LMH_ECO_BASE_DIR=$(LMH_COMPACT_BUILD) $(LMH_COMPACT_ECO_OPENROAD) -log $(LMH_COMPACT_ECO_BUILD)/logs/9_eco.log \
	  flow/compact_eco.tcl || { rm -f $@; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(LMH_COMPACT_ECO_BUILD)/logs/9_eco.log \
	  | grep -v -E 'STA-16[0-9]{2}.*\.spef'; then \
	  echo "$(LMH_COMPACT_ECO_BUILD)/logs/9_eco.log: a constraint matches nothing"; rm -f $@; exit 1; fi
	klayout -b -r flow/stream_gds.py -rd def_file=$(LMH_COMPACT_ECO_BUILD)/9_eco.def \
	  -rd gds_file=$(LMH_COMPACT_ECO_BUILD)/9_eco.gds > $(LMH_COMPACT_ECO_BUILD)/logs/9_gds.log 2>&1 || \
	  { tail -20 $(LMH_COMPACT_ECO_BUILD)/logs/9_gds.log; rm -f $@; exit 1; }

.PHONY: compact-eco compact-eco-synth compact-eco-stage
compact-eco: compact compact-eco-source
	$(MAKE) --no-print-directory compact-eco-synth compact-eco-stage

compact-eco-synth: $(LMH_COMPACT_ECO_BUILD)/1_synth.v
compact-eco-stage: $(LMH_COMPACT_ECO_BUILD)/9_eco.odb

# OWN CHECKS
# The project's scripts on the metal-only revision's database, extraction, netlist and patched sources. Its
# chains must be the derivative's, flop for flop.
LMH_COMPACT_ECO_DB := $(LMH_COMPACT_ECO_BUILD)/9_eco.odb
LMH_COMPACT_ECO_SPEF := $(LMH_COMPACT_ECO_BUILD)/9_eco.spef
COMPACT_ECO_OWN_CHECKS := four-state-compact-eco scan-shift-compact-eco check-clock-lead-compact-eco \
  check-layout-compact-eco check-loop-compact-eco check-feed-points-compact-eco check-pin-order-compact-eco \
  check-spares-compact-eco check-spare-reach-compact-eco

.PHONY: compact-eco-checks $(COMPACT_ECO_OWN_CHECKS)
compact-eco-checks:
	status=0; for check in $(COMPACT_ECO_OWN_CHECKS); do $(MAKE) $$check || status=1; done; exit $$status

four-state-compact-eco: compact-eco-source
	$(MAKE) four-state VERIFY_DIR=build/verify-compact-eco VERIFY_RTL="$(LMH_COMPACT_ECO_RTL)"

scan-shift-compact-eco: $(LMH_COMPACT_ECO_DB)
	$(MAKE) scan-shift VERIFY_DIR=build/verify-compact-eco SCAN_NETLIST=$(LMH_COMPACT_ECO_BUILD)/9_eco.v
	$(MAKE) scan-shift VERIFY_DIR=build/verify-compact SCAN_NETLIST=$(LMH_COMPACT_BUILD)/8_final.v
	@cmp build/verify-compact/scan-shift/chains.txt build/verify-compact-eco/scan-shift/chains.txt || \
	  { echo "scan-shift-compact-eco: the chains differ from the derivative's"; exit 1; }
	@echo "scan-shift-compact-eco: chains equal the derivative's"

check-clock-lead-compact-eco: $(LMH_COMPACT_ECO_DB)
	CHECK_DB=$(LMH_COMPACT_ECO_DB) CHECK_SPEF=$(LMH_COMPACT_ECO_SPEF) \
	  $(LMH_COMPACT_ECO_OPENROAD) -log $(LMH_COMPACT_ECO_BUILD)/logs/check_clock_lead.log scripts/check_clock_lead.tcl

check-layout-compact-eco: $(LMH_COMPACT_ECO_DB)
	CHECK_DB=$(LMH_COMPACT_ECO_DB) \
	  $(LMH_COMPACT_ECO_OPENROAD) -log $(LMH_COMPACT_ECO_BUILD)/logs/check_layout.log scripts/check_layout.tcl

check-loop-compact-eco: $(LMH_COMPACT_ECO_DB)
	CHECK_DB=$(LMH_COMPACT_ECO_DB) CHECK_SPEF=$(LMH_COMPACT_ECO_SPEF) \
	  $(LMH_COMPACT_ECO_OPENROAD) -log $(LMH_COMPACT_ECO_BUILD)/logs/check_loop.log scripts/check_loop.tcl

check-feed-points-compact-eco: $(LMH_COMPACT_ECO_DB)
	FEED_PREFIX=compact- FEED_DB=$(LMH_COMPACT_ECO_DB) FEED_OUT=$(LMH_COMPACT_ECO_BUILD)/lmh.feed.toml \
	  $(LMH_COMPACT_ECO_OPENROAD) -log $(LMH_COMPACT_ECO_BUILD)/logs/check_feed_points.log scripts/feed_points.tcl
	cmp $(LMH_COMPACT_ECO_BUILD)/lmh.feed.toml $(LMH_COMPACT_FEED) || \
	  { echo "the metal-only revision's grid is not the derivative's"; exit 1; }

check-pin-order-compact-eco: $(LMH_COMPACT_ECO_DB)
	$(MAKE) --no-print-directory check-pin-order LMH_PIN_DB=$(LMH_COMPACT_ECO_DB) \
	  LMH_PIN_TABLE=$(LMH_COMPACT_PINS) LMH_PIN_PREFIX=compact-

check-spares-compact-eco check-spare-reach-compact-eco: $(LMH_COMPACT_ECO_DB)
	$(MAKE) --no-print-directory $(@:%-eco=%) SPARE_DB=$(LMH_COMPACT_ECO_DB) \
	  SPARE_USED=$(LMH_COMPACT_ECO_BUILD)/spares_used.tsv
