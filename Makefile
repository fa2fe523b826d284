# Build, check and sign off the list-mode histogrammer.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/lmh.toml

export TMPDIR := /tmp

.PHONY: all ci check-function check-early signoff signoff-record clean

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
signoff:
	$(SIGNOFF) run $(CONFIG)

signoff-record:
	$(SIGNOFF) run $(CONFIG) --record

clean:
	rm -rf build/*
