# SATURATED FLAG SOURCE SETTINGS
# The revision with STATUS[4] is the floor revision's patched copy with the patches of its own folder on top.
COMPACT_ECO_DIR ?= eco/saturated
COMPACT_ECO_SOURCE_DIR ?= build/lmh-compact-eco/src
COMPACT_ECO_SOURCE_STAMP = $(dir $(COMPACT_ECO_SOURCE_DIR))stamps/eco_source.sha256
COMPACT_ECO_PATCHES = $(wildcard $(ECO_PARTS:%=$(COMPACT_ECO_DIR)/%.patch))
COMPACT_ECO_SOURCE_INPUTS = $(COMPACT_ECO_PATCHES) $(wildcard $(COMPACT_ECO_DIR)/tests.txt) \
  $(ECO_SOURCE_DIR)/design.json scripts/eco_design_json.py mk/eco_source.mk mk/saturated_source.mk
LMH_COMPACT_ECO_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_ECO_SOURCE_DIR)/design.json"))["files"]))')

# CONTENT STAMP
# The floor revision's copy may not exist when make starts, so its files are listed when the stamp is made.
COMPACT_ECO_HASHED = $(COMPACT_ECO_SOURCE_INPUTS) $$(find $(ECO_PARTS:%=$(ECO_SOURCE_DIR)/%) -type f | LC_ALL=C sort)

$(COMPACT_ECO_SOURCE_STAMP): $(COMPACT_ECO_SOURCE_INPUTS) eco-source-always
	$(call eco_source_stamp,compact-eco-source,$(COMPACT_ECO_DIR),$(COMPACT_ECO_HASHED))

# PATCHED COPY
$(COMPACT_ECO_SOURCE_DIR)/design.json: $(COMPACT_ECO_SOURCE_STAMP)
	$(call eco_source_copy,compact-eco-source,$(ECO_SOURCE_DIR)/,$(COMPACT_ECO_DIR),$(COMPACT_ECO_SOURCE_DIR))

.PHONY: compact-eco-source
compact-eco-source: $(COMPACT_ECO_SOURCE_DIR)/design.json
