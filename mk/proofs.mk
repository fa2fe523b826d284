# CYCLE IDENTITY PROOFS
# The grade's bank and control unit are proved cycle-identical to the floor revision's at the unit's ports, each by
# a miter of the two units that abc pdr proves for every step. Each planted case changes a copy of the grade's
# sources, and the same proof must then fail with a counterexample on an output that the change reaches.
PROOFS_FAST_DIR := build/proofs-fast
PROOF_SECONDS := 300

# Task $(1) on the grade's sources in $(2), in folder $(3)
define proof_run
GOLD_RTL=$(abspath $(ECO_SOURCE_DIR))/rtl GATE_RTL=$(abspath $(2)) timeout $(PROOF_SECONDS) \
  sby -f -d $(3) proofs/cycle_identity.sby $(1) > $(3).log 2>&1
endef

# Task $(1) on the grade's sources, which must pass
define proof_check
start=$$SECONDS; $(call proof_run,$(1),$(FAST_SOURCE_DIR)/rtl,$(PROOFS_FAST_DIR)/$(1)); \
if grep -q 'DONE (PASS, rc=0)' $(PROOFS_FAST_DIR)/$(1).log; then \
  echo "PROOF lmh_$(1): PASS, unbounded proof by abc pdr ($$((SECONDS - start)) s)"; \
else \
  result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(PROOFS_FAST_DIR)/$(1).log); \
  echo "PROOF lmh_$(1): FAIL, sby ended with $${result:-no result}, see $(PROOFS_FAST_DIR)/$(1).log"; \
  false; \
fi
endef

# Case $(1) on task $(2), which must fail with a counterexample on one of the outputs $(3) (an extended regular
# expression)
define proof_case
dir=$(PROOFS_FAST_DIR)/cases/$(1); \
mkdir -p $$dir && cp -R $(FAST_SOURCE_DIR)/rtl $$dir/ && \
  patch -p1 --force --fuzz=0 --no-backup-if-mismatch -d $$dir -i $(abspath tests/cases/fast_proof_$(1).patch) \
  > $$dir/patch.log 2>&1 < /dev/null; \
if [ $$? -ne 0 ]; then \
  echo "PROOF case $(1): FAIL, tests/cases/fast_proof_$(1).patch does not apply to the grade's sources"; \
  false; \
else \
  $(call proof_run,$(2),$$dir/rtl,$$dir/proof); \
  found=$$(sed -n 's/.*summary:   failed assertion lmh_$(2)_miter\.\\\?equal_\(.*\) at  *step \([0-9]*\)$$/\1 at step \2/p' \
    $$dir/proof.log | grep -E '^($(3)) ' | paste -sd ',' | sed 's/,/, /g'); \
  if grep -q 'DONE (FAIL, rc=2)' $$dir/proof.log && grep -q 'summary: counterexample trace' $$dir/proof.log && \
    [ -n "$$found" ]; then \
    echo "PROOF case $(1): PASS, lmh_$(2) fails with a counterexample ($$found)"; \
  else \
    echo "PROOF case $(1): FAIL, lmh_$(2) did not fail with a counterexample on $(3), see $$dir/proof.log"; \
    false; \
  fi; \
fi
endef

.PHONY: check-proofs-fast

# The hit case ties one copy of forward_two_hit low, and the flag case sets the floor flags one edge late.
check-proofs-fast: fast-source
	@rm -rf $(PROOFS_FAST_DIR) && mkdir -p $(PROOFS_FAST_DIR)
	@failed=0; \
	{ $(call proof_check,bank); } || failed=1; \
	{ $(call proof_check,control); } || failed=1; \
	{ $(call proof_case,hit_stuck,bank,floor_update|u_sram\.write_data); } || failed=1; \
	{ $(call proof_case,flag_late,control,floored); } || failed=1; \
	exit $$failed
