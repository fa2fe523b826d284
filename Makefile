# Build, check and sign off the list-mode histogrammer.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
CONFIG := signoff/lmh.toml

export TMPDIR := /tmp

.PHONY: all ci check-function check-function-eco check-function-compact-eco check-early signoff clean

all: place

include mk/flow.mk
include mk/model.mk
include mk/verify.mk
include mk/eco_source.mk
include mk/saturated_source.mk
include mk/eco.mk
include mk/views.mk
include mk/compact.mk
include mk/compact_eco.mk
include mk/spares.mk
include mk/fast.mk
include mk/proofs.mk
include mk/lef_check.mk
include mk/antenna.mk

# FUNCTION
check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

check-function-eco: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function-eco

check-function-compact-eco: compact-eco-source
	$(SIGNOFF) run $(COMPACT_ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults \
	  --out build/signoff-function-compact-eco

# CONTINUOUS INTEGRATION
ci: check-function check-function-eco check-function-compact-eco check-function-fast eco-source-case four-state four-state-case \
  ci-flow check-early check-floorplan check-floorplan-fast check-early-fast check-hit-copies-fast check-hit-copies-fast-case \
  check-proofs-fast

check-early: build/lmh/5_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/lmh/5_place.odb

# SIGN-OFF
# Every level from a clean checkout to GDS: the base and then the ECO revision on its final database, with the
# compact derivative's flow and its metal-only ECO and the faster grade's flow beside them. The sign-off command
# runs on two revisions at a time (three at once would exceed the machine's memory): the base and the ECO
# revision, then the derivative and its metal-only revision, while the project's own scripts run on the first
# pair; then the faster grade, while the own scripts run on the second pair; then the grade's own scripts. All
# of them run, and the target fails if any of them fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
ECO_CONFIG := signoff/lmh-eco.toml
OWN_CHECKS := four-state scan-shift check-clock-lead check-layout check-loop check-feed-points check-pin-order check-pin-places

signoff: eco-source compact-eco-source fast-source
	@mkdir -p build
	status=0; flows=0; compact_flow=0; fast_flow=0; \
	$(MAKE) compact-eco > build/compact-flow.out 2>&1 & compact=$$!; \
	$(MAKE) fast > build/fast-flow.out 2>&1 & fast=$$!; \
	$(MAKE) final eco || { status=1; flows=1; }; \
	if [ $$flows = 0 ]; then \
	  $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) > build/signoff-base.out 2>&1 & base=$$!; \
	  sleep 60; $(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) > build/signoff-eco.out 2>&1 & eco=$$!; \
	  wait $$base || status=1; wait $$eco || status=1; \
	  tail -n 3 build/signoff-base.out build/signoff-eco.out; \
	fi; \
	wait $$compact || { status=1; compact_flow=1; tail -n 20 build/compact-flow.out; echo "the compact derivative's flow or metal-only ECO failed"; }; \
	checks=0; \
	if [ $$flows = 0 ]; then \
	  { failed=0; for check in $(OWN_CHECKS) $(ECO_OWN_CHECKS); do $(MAKE) $$check || failed=1; done; exit $$failed; } \
	    > build/checks-base.out 2>&1 & checks=$$!; \
	fi; \
	if [ $$compact_flow = 0 ]; then \
	  $(SIGNOFF) run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) > build/signoff-compact.out 2>&1 & compact=$$!; \
	  sleep 60; $(SIGNOFF) run $(COMPACT_ECO_CONFIG) $(SIGNOFF_FLAGS) > build/signoff-compact-eco.out 2>&1 & metal=$$!; \
	  wait $$compact || status=1; wait $$metal || status=1; \
	  tail -n 3 build/signoff-compact.out build/signoff-compact-eco.out; \
	fi; \
	if [ $$checks != 0 ]; then wait $$checks || status=1; cat build/checks-base.out; fi; \
	wait $$fast || { status=1; fast_flow=1; tail -n 20 build/fast-flow.out; echo "the faster grade's flow failed"; }; \
	if [ $$fast_flow = 0 ]; then \
	  $(SIGNOFF) run $(FAST_CONFIG) $(SIGNOFF_FLAGS) > build/signoff-fast.out 2>&1 & fast=$$!; \
	fi; \
	if [ $$compact_flow = 0 ]; then \
	  for check in $(COMPACT_OWN_CHECKS) $(COMPACT_ECO_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	fi; \
	if [ $$fast_flow = 0 ]; then \
	  wait $$fast || status=1; tail -n 3 build/signoff-fast.out; \
	  for check in $(FAST_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	fi; \
	exit $$status

clean:
	rm -rf build/*
