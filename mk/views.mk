# VIEWS SETTINGS
THREADS ?= 8
LMH_BUILD ?= build/lmh
LMH_VIEWS ?= build/views
VIEW_GRADE ?= $(LMH_GRADE)
LMH_VIEWS_OPENROAD = LMH_GRADE=$(VIEW_GRADE) THREADS=$(THREADS) openroad -no_splash -exit -threads $(THREADS)
VIEW_SDC_PREFIX = flow/lmh_$(if $(filter base,$(VIEW_GRADE)),,$(VIEW_GRADE)_)
LMH_VIEWS_CORNERS := slow typ fast
LMH_VIEWS_SPEFS := slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef
LMH_VIEWS_MODES := func shift

# REVISION INPUTS
# Each revision's views come from the database that its own sign-off run judged and from that run's extraction.
LMH_VIEWS_BASE_DB ?= $(LMH_BUILD)/8_final.odb
LMH_VIEWS_BASE_GDS ?= $(LMH_BUILD)/8_final.gds
LMH_VIEWS_BASE_NETLIST ?= $(LMH_BUILD)/8_final.v
LMH_VIEWS_BASE_PARASITICS ?= build/signoff/lmh-base/parasitics
LMH_VIEWS_ECO_DB ?= build/lmh-eco/9_eco.odb
LMH_VIEWS_ECO_GDS ?= build/lmh-eco/9_eco.gds
LMH_VIEWS_ECO_NETLIST ?= build/lmh-eco/9_eco.v
LMH_VIEWS_ECO_PARASITICS ?= build/signoff/lmh-eco/parasitics
LMH_VIEWS_COMPACT_DB ?= build/lmh-compact/8_final.odb
LMH_VIEWS_COMPACT_GDS ?= build/lmh-compact/8_final.gds
LMH_VIEWS_COMPACT_NETLIST ?= build/lmh-compact/8_final.v
LMH_VIEWS_COMPACT_PARASITICS ?= build/signoff/lmh-compact/parasitics

LMH_VIEWS_COMPACT_ECO_DB ?= build/lmh-compact-eco/9_eco.odb
LMH_VIEWS_COMPACT_ECO_GDS ?= build/lmh-compact-eco/9_eco.gds
LMH_VIEWS_COMPACT_ECO_NETLIST ?= build/lmh-compact-eco/9_eco.v
LMH_VIEWS_COMPACT_ECO_PARASITICS ?= build/signoff/lmh-compact-eco/parasitics
LMH_VIEWS_FAST_DB ?= build/lmh-fast/9_closure.odb
LMH_VIEWS_FAST_GDS ?= build/lmh-fast/9_closure.gds
LMH_VIEWS_FAST_NETLIST ?= build/lmh-fast/9_closure.v
LMH_VIEWS_FAST_PARASITICS ?= build/signoff/lmh-fast/parasitics

# Revision $(1) from database $(2), GDS $(3), netlist $(4), sign-off extraction $(5), event pin table $(6) with
# its prefix $(7), layout settings $(8), whose corners the timing models take, and clock grade $(9).
define view_revision
views-inputs-$(1) views-$(1): VIEW_REVISION = $(1)
views-inputs-$(1) views-$(1): VIEW_DB = $(2)
views-inputs-$(1) views-$(1): VIEW_GDS = $(3)
views-inputs-$(1) views-$(1): VIEW_NETLIST = $(4)
views-inputs-$(1) views-$(1): VIEW_PARASITICS = $(5)
views-inputs-$(1) views-$(1): VIEW_PIN_TABLE = $(6)
views-inputs-$(1) views-$(1): VIEW_PIN_PREFIX = $(7)
views-inputs-$(1) views-$(1): VIEW_SETTINGS = $(8)
views-inputs-$(1) views-$(1): VIEW_GRADE = $(or $(9),base)
endef
$(eval $(call view_revision,base,$(LMH_VIEWS_BASE_DB),$(LMH_VIEWS_BASE_GDS),$(LMH_VIEWS_BASE_NETLIST),$(LMH_VIEWS_BASE_PARASITICS),doc/event_pins.rst,,))
$(eval $(call view_revision,eco,$(LMH_VIEWS_ECO_DB),$(LMH_VIEWS_ECO_GDS),$(LMH_VIEWS_ECO_NETLIST),$(LMH_VIEWS_ECO_PARASITICS),doc/event_pins.rst,,))
$(eval $(call view_revision,compact,$(LMH_VIEWS_COMPACT_DB),$(LMH_VIEWS_COMPACT_GDS),$(LMH_VIEWS_COMPACT_NETLIST),$(LMH_VIEWS_COMPACT_PARASITICS),doc/event_pins_compact.rst,compact-,flow/layout_compact.tcl))
$(eval $(call view_revision,compact-eco,$(LMH_VIEWS_COMPACT_ECO_DB),$(LMH_VIEWS_COMPACT_ECO_GDS),$(LMH_VIEWS_COMPACT_ECO_NETLIST),$(LMH_VIEWS_COMPACT_ECO_PARASITICS),doc/event_pins_compact.rst,compact-,flow/layout_compact.tcl))
$(eval $(call view_revision,fast,$(LMH_VIEWS_FAST_DB),$(LMH_VIEWS_FAST_GDS),$(LMH_VIEWS_FAST_NETLIST),$(LMH_VIEWS_FAST_PARASITICS),doc/event_pins.rst,,flow/layout_fast.tcl,fast))

# HAND-OFF VIEWS
# Written after a whole sign-off run of each revision, and nothing is rebuilt. The inputs of every revision are
# looked for before the first session starts, so that a missing one stops make views at once.
.PHONY: views views-base views-eco views-compact views-compact-eco views-fast views-inputs-base views-inputs-eco \
  views-inputs-compact views-inputs-compact-eco views-inputs-fast
views: views-inputs-base views-inputs-eco views-inputs-compact views-inputs-compact-eco views-inputs-fast views-base \
  views-eco views-compact views-compact-eco views-fast
	$(MAKE) --no-print-directory check-lef-fast check-lef-fast-case

views-inputs-base views-inputs-eco views-inputs-compact views-inputs-compact-eco views-inputs-fast:
	@missing=0; \
	for input in $(VIEW_DB) $(VIEW_GDS) $(VIEW_NETLIST) $(addprefix $(VIEW_PARASITICS)/,$(LMH_VIEWS_SPEFS)); do \
	  test -f $$input || { echo "views: no $$input for the $(VIEW_REVISION) revision"; missing=1; }; \
	done; \
	test $$missing = 0 || { echo "views: the $(VIEW_REVISION) revision needs its database, GDS, netlist and sign-off extraction"; exit 1; }

# A revision's pins must match its committed event pin table before its views are written.
# The views go to a folder of their own first, so that a failed run never leaves a mixed set behind.
views-base: views-inputs-base
views-eco: views-inputs-eco
views-compact: views-inputs-compact
views-compact-eco: views-inputs-compact-eco
views-fast: views-inputs-fast
views-base views-eco views-compact views-compact-eco views-fast:
	@$(MAKE) --no-print-directory check-pin-order LMH_PIN_DB=$(VIEW_DB) LMH_PIN_TABLE=$(VIEW_PIN_TABLE) \
	  LMH_PIN_PREFIX=$(VIEW_PIN_PREFIX)
	rm -rf $(LMH_VIEWS)/$(VIEW_REVISION).partial
	mkdir -p $(LMH_VIEWS)/$(VIEW_REVISION).partial $(LMH_VIEWS)/logs
	grep -v '^set_driving_cell' $(VIEW_SDC_PREFIX)func.sdc > $(LMH_VIEWS)/logs/$(VIEW_REVISION)_model.sdc
	for corner in $(LMH_VIEWS_CORNERS); do \
	  LMH_VIEW_CORNER=$$corner LMH_VIEW_DB=$(VIEW_DB) LMH_LAYOUT_SETTINGS=$(VIEW_SETTINGS) LMH_VIEW_SPEF_DIR=$(VIEW_PARASITICS) \
	    LMH_VIEW_SDC=$(LMH_VIEWS)/logs/$(VIEW_REVISION)_model.sdc LMH_VIEW_DIR=$(LMH_VIEWS)/$(VIEW_REVISION).partial \
	    $(LMH_VIEWS_OPENROAD) -log $(LMH_VIEWS)/logs/$(VIEW_REVISION)_$$corner.log flow/views.tcl || exit 1; \
	done
	for mode in $(LMH_VIEWS_MODES); do \
	  LMH_VIEW_MODE=$$mode LMH_VIEW_DB=$(VIEW_DB) LMH_LAYOUT_SETTINGS=$(VIEW_SETTINGS) LMH_VIEW_SPEF_DIR=$(VIEW_PARASITICS) \
	    LMH_VIEW_SDC=$(VIEW_SDC_PREFIX)$$mode.sdc LMH_VIEW_DIR=$(LMH_VIEWS)/$(VIEW_REVISION).partial \
	    $(LMH_VIEWS_OPENROAD) -log $(LMH_VIEWS)/logs/$(VIEW_REVISION)_$$mode.log flow/views.tcl || exit 1; \
	done
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(LMH_VIEWS)/logs/$(VIEW_REVISION)_*.log; then \
	  echo "views: a constraint matches nothing in the $(VIEW_REVISION) revision"; exit 1; fi
	for spef in $(LMH_VIEWS_SPEFS); do cp $(VIEW_PARASITICS)/$$spef $(LMH_VIEWS)/$(VIEW_REVISION).partial/lmh_top_$$spef || exit 1; done
	cp $(VIEW_NETLIST) $(LMH_VIEWS)/$(VIEW_REVISION).partial/lmh_top.v
	cp $(VIEW_GDS) $(LMH_VIEWS)/$(VIEW_REVISION).partial/lmh_top.gds
	rm -rf $(LMH_VIEWS)/$(VIEW_REVISION)
	mv $(LMH_VIEWS)/$(VIEW_REVISION).partial $(LMH_VIEWS)/$(VIEW_REVISION)
	@ls $(LMH_VIEWS)/$(VIEW_REVISION)

# EVENT PIN ORDER
# pin-order writes the committed table that the integration notes include, and check-pin-order fails when
# a database's event pins differ from it. LMH_PIN_DB names another database, such as the ECO revision's.
LMH_PIN_DB ?= $(LMH_BUILD)/8_final.odb
LMH_PIN_TABLE ?= doc/event_pins.rst
LMH_PIN_PREFIX ?=
LMH_PIN_CHECK = $(LMH_VIEWS)/pin_order/$(subst /,_,$(basename $(LMH_PIN_DB)))

.PHONY: pin-order check-pin-order check-pin-order-case
pin-order:
	@test -f $(LMH_PIN_DB) || { echo "pin-order: no $(LMH_PIN_DB)"; exit 1; }
	@mkdir -p $(LMH_VIEWS)/logs
	PIN_ORDER_DB=$(LMH_PIN_DB) PIN_ORDER_OUT=$(LMH_PIN_TABLE) PIN_ORDER_PREFIX=$(LMH_PIN_PREFIX) \
	  $(LMH_VIEWS_OPENROAD) -log $(LMH_VIEWS)/logs/pin_order.log scripts/pin_order.tcl

check-pin-order:
	@test -f $(LMH_PIN_DB) || { echo "check-pin-order: no $(LMH_PIN_DB)"; exit 1; }
	@mkdir -p $(LMH_VIEWS)/pin_order
	PIN_ORDER_DB=$(LMH_PIN_DB) PIN_ORDER_OUT=$(LMH_PIN_CHECK).rst PIN_ORDER_PREFIX=$(LMH_PIN_PREFIX) \
	  $(LMH_VIEWS_OPENROAD) -log $(LMH_PIN_CHECK).log scripts/pin_order.tcl
	@diff $(LMH_PIN_TABLE) $(LMH_PIN_CHECK).rst || \
	  { echo "check-pin-order: $(LMH_PIN_TABLE) is not the event pin order of $(LMH_PIN_DB)"; exit 1; }
	@echo "check-pin-order: $(LMH_PIN_DB) has the event pins of $(LMH_PIN_TABLE)"

# The case moves one event pin a track along the edge, and the check must name it.
check-pin-order-case: check-pin-order
	@mkdir -p $(LMH_VIEWS)/cases $(LMH_VIEWS)/logs
	LMH_CASE_IN=$(LMH_PIN_DB) LMH_CASE_OUT=$(LMH_VIEWS)/cases/event_pin_moved.odb \
	  $(LMH_VIEWS_OPENROAD) -log $(LMH_VIEWS)/logs/case_event_pin_moved.log tests/cases/event_pin_moved.tcl
	@if $(MAKE) --no-print-directory check-pin-order LMH_PIN_DB=$(LMH_VIEWS)/cases/event_pin_moved.odb \
	  > $(LMH_VIEWS)/logs/check_event_pin_moved.log 2>&1; then \
	  echo "check-pin-order passed a moved pin"; exit 1; fi
	@cat $(LMH_VIEWS)/logs/check_event_pin_moved.log
	@grep -q '^> .*ev_data\[20\]' $(LMH_VIEWS)/logs/check_event_pin_moved.log || \
	  { echo "check-pin-order failed, but not on ev_data[20]"; exit 1; }
	@echo "check-pin-order fails on a moved pin, as it must"

# The faster grade's layout picture, committed as runs/layout_fast.png, from its closure database.
.PHONY: fast-layout-png
fast-layout-png:
	@test -f $(LMH_FAST_BUILD)/9_closure.odb || { echo "fast-layout-png: no $(LMH_FAST_BUILD)/9_closure.odb (make fast)"; exit 1; }
	python3 scripts/layout_png.py $(LMH_FAST_BUILD)/9_closure.odb runs/layout_fast.png
