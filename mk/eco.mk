# ECO SETTINGS
THREADS ?= 8
LMH_BUILD ?= build/lmh
LMH_ECO_OPENROAD = LMH_BUILD=$(LMH_BUILD) THREADS=$(THREADS) openroad -no_splash -exit -threads $(THREADS)
LMH_ECO_INPUTS := $(LMH_BUILD)/8_final.odb $(LMH_BUILD)/8_final.spef flow/eco_fix.tcl flow/clock_lead.tcl flow/stream_gds.py \
  flow/settings.tcl flow/layout_settings.tcl flow/common.tcl flow/lmh_func.sdc flow/lmh_shift.sdc

# CONTENT STAMP
# The ECO reruns when the hash of the routed database or of its scripts changes, never for a date alone.
$(LMH_BUILD)/stamps/eco.sha256: $(LMH_ECO_INPUTS) lmh-eco-always
	@mkdir -p $(@D)
	@sha256sum $(LMH_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: lmh-eco-always
lmh-eco-always:

# ECO STAGE
# One session edits, routes and extracts, then the GDS is streamed from its DEF as the final stage does.
$(LMH_BUILD)/9_eco.odb: $(LMH_BUILD)/stamps/eco.sha256
	@mkdir -p $(LMH_BUILD)/logs
	$(LMH_ECO_OPENROAD) -log $(LMH_BUILD)/logs/9_eco.log flow/eco_fix.tcl || { rm -f $@; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(LMH_BUILD)/logs/9_eco.log \
	  | grep -v -E 'STA-16[0-9]{2}.*\.spef'; then \
	  echo "$(LMH_BUILD)/logs: a constraint matches nothing"; rm -f $@; exit 1; fi
	klayout -b -r flow/stream_gds.py -rd def_file=$(LMH_BUILD)/9_eco.def -rd gds_file=$(LMH_BUILD)/9_eco.gds \
	  > $(LMH_BUILD)/logs/9_gds.log 2>&1 || { tail -20 $(LMH_BUILD)/logs/9_gds.log; rm -f $@; exit 1; }

.PHONY: eco
eco: $(LMH_BUILD)/9_eco.odb
