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
# Every level from a clean checkout to GDS, the base and then the ECO revision on its final database, the
# sign-off command on both, then the project's own scripts on both. All of them run, and the target fails if
# any of them fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
ECO_CONFIG := signoff/lmh-eco.toml
OWN_CHECKS := four-state scan-shift check-clock-lead check-layout check-loop check-feed-points check-pin-order

# The two sign-off runs go side by side, each with its output in build/.
signoff: final eco
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) > build/signoff-base.out 2>&1 & base=$$!; \
	sleep 60; $(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) > build/signoff-eco.out 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; \
	tail -n 3 build/signoff-base.out build/signoff-eco.out; \
	for check in $(OWN_CHECKS) $(ECO_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

clean:
	rm -rf build/*
