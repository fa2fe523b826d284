# ECO SOURCE SETTINGS
ECO_DIR ?= eco
ECO_SOURCE_DIR ?= build/lmh-eco/src
ECO_SOURCE_STAMP = $(dir $(ECO_SOURCE_DIR))stamps/eco_source.sha256
ECO_PARTS := rtl model tb
ECO_PATCHES = $(wildcard $(ECO_PARTS:%=$(ECO_DIR)/%.patch))
eco_other_patches = $(filter-out $(ECO_PARTS:%=$(1)/%.patch),$(wildcard $(1)/*.patch))
ECO_BASE_FILES := $(shell find $(ECO_PARTS) -type f 2>/dev/null | LC_ALL=C sort)
ECO_SOURCE_INPUTS = $(ECO_BASE_FILES) $(ECO_PATCHES) $(wildcard $(ECO_DIR)/tests.txt) design.json \
  scripts/eco_design_json.py mk/eco_source.mk

# CONTENT STAMP
# The copy is remade when the hash of the base sources, the patches or the run list changes, never for a
# date alone. A patch or run list that appears or goes away changes the list of hashed files.
# Arguments: name, patch folder, hashed files
define eco_source_stamp
@test -z "$(call eco_other_patches,$(2))" || \
  { echo "$(1): $(call eco_other_patches,$(2)): only the rtl, model and tb patches are applied"; exit 1; }
@mkdir -p $(@D)
@new=$@.$$$$.new; sha256sum $(3) > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(ECO_SOURCE_STAMP): $(ECO_SOURCE_INPUTS) eco-source-always
	$(call eco_source_stamp,eco-source,$(ECO_DIR),$(ECO_SOURCE_INPUTS))

.PHONY: eco-source-always
eco-source-always:

# PATCHED COPY
# Patches are applied without fuzz and without questions, so a hunk that does not match the frozen base
# exactly is rejected. A failed copy is removed, so no later step can take it for the ECO's sources.
# Arguments: name, folder of the parts and design.json (empty for the repository), patch folder, copy
define eco_source_copy
@rm -rf $(4) && mkdir -p $(4)
cp -R $(addprefix $(2),$(ECO_PARTS)) $(4)/
@for part in $(ECO_PARTS); do \
  patch_file=$(3)/$$part.patch; \
  test -f $$patch_file || continue; \
  echo "$(1): applying $$patch_file"; \
  if ! output=$$(patch -p1 --force --fuzz=0 --no-backup-if-mismatch -d $(4) \
      -i $(abspath $(3))/$$part.patch 2>&1 < /dev/null); then \
    echo "$$output"; echo "$(1): $$patch_file does not apply"; rm -rf $(4); exit 1; \
  fi; \
  echo "$$output"; \
  outside=$$(echo "$$output" | grep '^patching file ' | grep -v "^patching file $$part/"); \
  if [ -n "$$outside" ]; then \
    echo "$(1): $$patch_file reaches outside $$part/"; rm -rf $(4); exit 1; \
  fi; \
done
python3 scripts/eco_design_json.py --name $(1) --design $(2)design.json --source $(4) \
  --tests $(3)/tests.txt --output $(4)/design.json || { rm -rf $(4); exit 1; }
endef

$(ECO_SOURCE_DIR)/design.json: $(ECO_SOURCE_STAMP)
	$(call eco_source_copy,eco-source,,$(ECO_DIR),$(ECO_SOURCE_DIR))

.PHONY: eco-source eco-source-case
eco-source: $(ECO_SOURCE_DIR)/design.json

# The case's patch changes a clamp line that the base does not hold, and the target must refuse it.
ECO_CASE_DIR := build/lmh-eco/cases/rejected_hunk

eco-source-case:
	@rm -rf $(ECO_CASE_DIR) && mkdir -p $(ECO_CASE_DIR)/eco
	@cp tests/cases/eco_rejected_hunk.patch $(ECO_CASE_DIR)/eco/rtl.patch
	@if $(MAKE) --no-print-directory eco-source ECO_DIR=$(ECO_CASE_DIR)/eco ECO_SOURCE_DIR=$(ECO_CASE_DIR)/src \
	  > $(ECO_CASE_DIR)/make.log 2>&1; then \
	  cat $(ECO_CASE_DIR)/make.log; echo "eco-source passed a patch that does not apply"; exit 1; fi
	@grep -q 'FAILED' $(ECO_CASE_DIR)/make.log && \
	  grep -q 'eco-source: $(ECO_CASE_DIR)/eco/rtl.patch does not apply' $(ECO_CASE_DIR)/make.log || \
	  { cat $(ECO_CASE_DIR)/make.log; echo "eco-source failed, but not on the rejected hunk"; exit 1; }
	@test ! -e $(ECO_CASE_DIR)/src || { echo "eco-source kept the failed copy $(ECO_CASE_DIR)/src"; exit 1; }
	@echo "eco-source fails on a patch that does not apply, as it must"
