# Build, check and sign off the list-mode histogrammer.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
CONFIG := signoff/lmh.toml

export TMPDIR := /tmp

.PHONY: all ci check-function check-early signoff clean

all: place

include mk/flow.mk
include mk/model.mk
include mk/verify.mk
include mk/eco.mk

# FUNCTION
check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

# CONTINUOUS INTEGRATION
ci: check-function four-state four-state-case ci-flow check-early check-floorplan

check-early: build/lmh/5_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/lmh/5_place.odb

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command, then the project's own scripts.
# All of them run, and the target fails if any of them fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
OWN_CHECKS := four-state scan-shift check-clock-lead check-layout check-loop check-feed-points

signoff: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

clean:
	rm -rf build/*
