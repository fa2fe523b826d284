# Build, check and sign off the list-mode histogrammer.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
CONFIG := signoff/lmh.toml

export TMPDIR := /tmp

.PHONY: all ci check-function check-function-eco check-early signoff clean

all: place

include mk/flow.mk
include mk/model.mk
include mk/verify.mk
include mk/eco_source.mk
include mk/eco.mk
include mk/views.mk
include mk/compact.mk

# FUNCTION
check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

check-function-eco: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function-eco

# CONTINUOUS INTEGRATION
ci: check-function check-function-eco eco-source-case four-state four-state-case ci-flow check-early check-floorplan

check-early: build/lmh/5_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/lmh/5_place.odb

# SIGN-OFF
# Every level from a clean checkout to GDS: the base and then the ECO revision on its final database, with the
# compact derivative's flow beside them; the sign-off command on the base and the ECO revision side by side,
# then on the derivative once that pair has ended (three at once would exceed the machine's memory); then the
# project's own scripts on all three. All of them run, and the target fails if any of them fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
ECO_CONFIG := signoff/lmh-eco.toml
OWN_CHECKS := four-state scan-shift check-clock-lead check-layout check-loop check-feed-points check-pin-order

signoff: eco-source
	@mkdir -p build
	status=0; flows=0; compact_flow=0; \
	$(MAKE) compact > build/compact-flow.out 2>&1 & compact=$$!; \
	$(MAKE) final eco || { status=1; flows=1; }; \
	wait $$compact || { status=1; compact_flow=1; tail -n 20 build/compact-flow.out; echo "the compact derivative's flow failed"; }; \
	if [ $$flows = 0 ]; then \
	  $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) > build/signoff-base.out 2>&1 & base=$$!; \
	  sleep 60; $(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) > build/signoff-eco.out 2>&1 & eco=$$!; \
	  wait $$base || status=1; wait $$eco || status=1; \
	  tail -n 3 build/signoff-base.out build/signoff-eco.out; \
	fi; \
	if [ $$compact_flow = 0 ]; then \
	  $(SIGNOFF) run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) > build/signoff-compact.out 2>&1 || status=1; \
	  tail -n 3 build/signoff-compact.out; \
	fi; \
	checks=""; \
	if [ $$flows = 0 ]; then checks="$(OWN_CHECKS) $(ECO_OWN_CHECKS)"; fi; \
	if [ $$compact_flow = 0 ]; then checks="$$checks $(COMPACT_OWN_CHECKS)"; fi; \
	for check in $$checks; do $(MAKE) $$check || status=1; done; \
	exit $$status

clean:
	rm -rf build/*
