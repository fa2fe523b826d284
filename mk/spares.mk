# SPARE CELL SETTINGS
# The derivative's routed database against the insertion list of its stitch stage. The metal-only revision runs
# the same targets on its own database with the list of spares it has used (SPARE_DB, SPARE_USED). Logs and
# case copies go beside the database checked unless SPARE_OUT says otherwise.
SPARE_DB ?= $(LMH_COMPACT_BUILD)/8_final.odb
SPARE_LIST ?= $(LMH_COMPACT_BUILD)/spares.tsv
SPARE_USED ?=
SPARE_OUT ?= $(patsubst %/,%,$(dir $(SPARE_DB)))
SPARE_OPENROAD = LMH_LAYOUT_SETTINGS=$(LMH_COMPACT_SETTINGS) THREADS=$(THREADS) \
  openroad -no_splash -exit -threads $(THREADS)
# The derivative's own database is made first; any other must already exist.
SPARE_INPUTS := $(if $(filter $(LMH_COMPACT_BUILD)/8_final.odb,$(SPARE_DB)),compact-final)

COMPACT_OWN_CHECKS += check-spares-compact check-spare-reach-compact

# CHECKS
.PHONY: check-spares-compact check-spare-reach-compact
check-spares-compact: $(SPARE_INPUTS)
	@mkdir -p $(SPARE_OUT)/logs
	CHECK_DB=$(SPARE_DB) CHECK_SPARES=$(SPARE_LIST) CHECK_SPARES_USED=$(SPARE_USED) \
	  $(SPARE_OPENROAD) -log $(SPARE_OUT)/logs/check_spares.log scripts/check_spares.tcl

check-spare-reach-compact: $(SPARE_INPUTS)
	@mkdir -p $(SPARE_OUT)/logs
	CHECK_DB=$(SPARE_DB) CHECK_SPARES=$(SPARE_LIST) \
	  $(SPARE_OPENROAD) -log $(SPARE_OUT)/logs/check_spare_reach.log scripts/check_spare_reach.tcl

# CASES
# One spare resized and another moved, and the check must name both; one cluster removed, and the reach check
# must name cells that the cluster served.
SPARE_CASE_RESIZED := spare_g000_inv_0
SPARE_CASE_MOVED := spare_g000_buf_0
SPARE_CASE_CLUSTER := g031

.PHONY: check-spares-compact-case check-spare-reach-compact-case
compact-cases: check-spares-compact-case check-spare-reach-compact-case

check-spares-compact-case: $(SPARE_INPUTS)
	@mkdir -p $(SPARE_OUT)/cases $(SPARE_OUT)/logs
	LMH_CASE_IN=$(SPARE_DB) LMH_CASE_OUT=$(SPARE_OUT)/cases/spare_resized.odb \
	  LMH_CASE_RESIZED=$(SPARE_CASE_RESIZED) LMH_CASE_MOVED=$(SPARE_CASE_MOVED) \
	  $(SPARE_OPENROAD) -log $(SPARE_OUT)/logs/case_spare_resized.log tests/cases/spare_resized.tcl
	@if CHECK_DB=$(SPARE_OUT)/cases/spare_resized.odb CHECK_SPARES=$(SPARE_LIST) \
	  $(SPARE_OPENROAD) -log $(SPARE_OUT)/logs/check_spare_resized.log scripts/check_spares.tcl; then \
	  echo "check_spares passed a resized and a moved spare"; exit 1; fi
	@grep -q 'FAIL master: $(SPARE_CASE_RESIZED) ' $(SPARE_OUT)/logs/check_spare_resized.log || \
	  { echo "check_spares failed, but not on $(SPARE_CASE_RESIZED)'s master"; exit 1; }
	@grep -q 'FAIL place: $(SPARE_CASE_MOVED) ' $(SPARE_OUT)/logs/check_spare_resized.log || \
	  { echo "check_spares failed, but not on $(SPARE_CASE_MOVED)'s place"; exit 1; }
	@echo "check_spares fails on a resized and a moved spare, as it must"

# A cell named over reach must lie within reach of the removed cluster's centre, so that a cell over reach
# on the design as it stands cannot pass the case.
check-spare-reach-compact-case: $(SPARE_INPUTS)
	@mkdir -p $(SPARE_OUT)/cases $(SPARE_OUT)/logs
	LMH_CASE_IN=$(SPARE_DB) LMH_CASE_OUT=$(SPARE_OUT)/cases/spare_cluster_removed.odb \
	  LMH_CASE_CLUSTER=$(SPARE_CASE_CLUSTER) \
	  $(SPARE_OPENROAD) -log $(SPARE_OUT)/logs/case_spare_cluster_removed.log tests/cases/spare_cluster_removed.tcl
	@if CHECK_DB=$(SPARE_OUT)/cases/spare_cluster_removed.odb CHECK_SPARES=$(SPARE_LIST) \
	  $(SPARE_OPENROAD) -log $(SPARE_OUT)/logs/check_spare_cluster_removed.log scripts/check_spare_reach.tcl; then \
	  echo "check_spare_reach passed a design without cluster $(SPARE_CASE_CLUSTER)"; exit 1; fi
	@centre=$$(sed -n 's/^CASE cluster .* around (\(.*\), \(.*\)) um$$/\1 \2/p' \
	  $(SPARE_OUT)/logs/case_spare_cluster_removed.log); \
	reach=$$(sed -n 's/^set spare_reach \([0-9.]*\).*/\1/p' $(LMH_COMPACT_SETTINGS)); \
	sed -n 's/^FAIL reach: .* at (\(.*\), \(.*\)) um is .*/\1 \2/p' $(SPARE_OUT)/logs/check_spare_cluster_removed.log | \
	  awk -v centre="$$centre" -v reach="$$reach" 'BEGIN { split(centre, point, " ") } \
	    sqrt(($$1 - point[1]) ^ 2 + ($$2 - point[2]) ^ 2) <= reach + 0 { near++ } END { exit near == 0 }' || \
	  { echo "check_spare_reach failed, but named no cell that cluster $(SPARE_CASE_CLUSTER) served"; exit 1; }
	@echo "check_spare_reach fails on a design without cluster $(SPARE_CASE_CLUSTER), as it must"
