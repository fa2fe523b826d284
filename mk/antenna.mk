# STRICTER ANTENNA PROBE
# The kit's antenna deck with the changes that the sign-off command's notes give for this kit, run on each
# revision's GDS (scripts/antenna_strict.py), about 20 minutes a revision at two threads. The sign-off command's
# own antenna and DRC checks are the ones that sign off; this probe is not part of make signoff, and a marker is
# listed in the README. It reads existing GDS files and builds none.
ANTENNA_PROBE_GDS := base:$(LMH_VIEWS_BASE_GDS) eco:$(LMH_VIEWS_ECO_GDS) compact:$(LMH_VIEWS_COMPACT_GDS) \
  compact-eco:$(LMH_VIEWS_COMPACT_ECO_GDS) fast:$(LMH_VIEWS_FAST_GDS)

.PHONY: antenna-probe $(addprefix antenna-probe-,base eco compact compact-eco fast)
antenna-probe: $(addprefix antenna-probe-,base eco compact compact-eco fast)

$(addprefix antenna-probe-,base eco compact compact-eco fast):
	python3 scripts/antenna_strict.py --gds $(patsubst $(@:antenna-probe-%=%):%,%,$(filter $(@:antenna-probe-%=%):%,$(ANTENNA_PROBE_GDS))) \
	  --out build/antenna/$(@:antenna-probe-%=%)
