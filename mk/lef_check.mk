# ABSTRACT MATCH
# The faster grade's abstract takes the base's place, so its outline, pins, port shapes and obstruction layers
# must be the base's. Both targets read views that make views wrote, and build none.
LEF_CHECK_REFERENCE ?= build/views/base/lmh_top.lef
LEF_CHECK_CANDIDATE ?= build/views/fast/lmh_top.lef
LEF_CHECK_CASE ?= build/lef-check-case

.PHONY: check-lef-fast check-lef-fast-case
check-lef-fast:
	@for lef in $(LEF_CHECK_REFERENCE) $(LEF_CHECK_CANDIDATE); do \
	  test -f $$lef || { echo "check-lef-fast: no $$lef, which make views writes"; exit 1; }; \
	done
	python3 scripts/check_lef_match.py --reference $(LEF_CHECK_REFERENCE) --candidate $(LEF_CHECK_CANDIDATE)

# The case moves the first shape of ev_data[0] along the edge of a copy of the reference, and the check must
# name that pin.
check-lef-fast-case:
	@test -f $(LEF_CHECK_REFERENCE) || \
	  { echo "check-lef-fast-case: no $(LEF_CHECK_REFERENCE), which make views writes"; exit 1; }
	@rm -rf $(LEF_CHECK_CASE) && mkdir -p $(LEF_CHECK_CASE)
	python3 tests/cases/lef_pin_moved.py 'ev_data[0]' $(LEF_CHECK_REFERENCE) $(LEF_CHECK_CASE)/lmh_top.lef
	@if python3 scripts/check_lef_match.py --reference $(LEF_CHECK_REFERENCE) --candidate $(LEF_CHECK_CASE)/lmh_top.lef \
	  > $(LEF_CHECK_CASE)/check.out 2>&1; then \
	  cat $(LEF_CHECK_CASE)/check.out; echo "check-lef-fast passed a moved pin"; exit 1; fi
	@cat $(LEF_CHECK_CASE)/check.out
	@grep -q '^FAIL shapes: 1 difference, ev_data\[0\] ' $(LEF_CHECK_CASE)/check.out || \
	  { echo "check-lef-fast failed, but not on ev_data[0] alone"; exit 1; }
	@echo "check-lef-fast fails on a moved pin, as it must"
