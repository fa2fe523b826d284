# OWN CHECKS
VERIFY_DIR := build/verify
VERIFY_THREADS ?= 4
VERIFY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: four-state four-state-case scan-shift scan-shift-case scan-shift-sram-case verify-kit

verify-kit:
	@test -n "$(PDK_ROOT)" && test -d "$(KIT_REF)" || { echo "PDK_ROOT does not hold ihp-sg13g2"; exit 1; }
	@test -n "$(VERIFY_RTL)" || { echo "design.json names no RTL files"; exit 1; }

# FOUR-STATE SIMULATION
# Icarus cannot compile the concurrent assertions of the bank, so they are left out with -gno-assertions.
FOUR_STATE_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FOUR_STATE_FLAGS := -g2012 -gno-assertions -DFUNCTIONAL
FOUR_STATE_SECONDS := 120

# Run in folder $(1) on the RTL files $(2)
define four_state_run
	@rm -rf $(1) && mkdir -p $(1)
	@iverilog $(FOUR_STATE_FLAGS) -s lmh_four_state_tb -o $(1)/four_state.vvp \
	  tests/four_state/lmh_four_state_tb.sv $(2) $(FOUR_STATE_MODELS) > $(1)/compile.log 2>&1 || \
	  { grep -v 'sorry: ifnone' $(1)/compile.log; echo "four-state: Icarus cannot compile the design"; exit 1; }
	@timeout $(FOUR_STATE_SECONDS) vvp -n $(1)/four_state.vvp > $(1)/run.log 2>&1; \
	  status=$$?; grep '^FOUR-STATE' $(1)/run.log; \
	  if [ $$status -ne 0 ]; then echo "FOUR-STATE FAIL, vvp ended with status $$status" | tee -a $(1)/run.log; fi
endef

four-state: verify-kit
	$(call four_state_run,$(VERIFY_DIR)/four-state,$(VERIFY_RTL))
	@grep -q '^FOUR-STATE PASS$$' $(VERIFY_DIR)/four-state/run.log && \
	  ! grep -q 'FOUR-STATE FAIL' $(VERIFY_DIR)/four-state/run.log || \
	  { echo "four-state: FAIL, see $(VERIFY_DIR)/four-state/run.log"; exit 1; }

# The case removes the reset of apb_slverr in a copy of the RTL, and the run must find it unknown.
four-state-case: verify-kit
	@rm -rf $(VERIFY_DIR)/four-state-case/rtl && mkdir -p $(VERIFY_DIR)/four-state-case/rtl
	@cp $(VERIFY_RTL) $(VERIFY_DIR)/four-state-case/rtl/
	@sed -f tests/cases/four_state_slverr_no_reset.sed rtl/lmh_apb_slave.sv > $(VERIFY_DIR)/four-state-case/rtl/lmh_apb_slave.sv
	@if cmp -s rtl/lmh_apb_slave.sv $(VERIFY_DIR)/four-state-case/rtl/lmh_apb_slave.sv; then \
	  echo "four-state-case: the case no longer changes rtl/lmh_apb_slave.sv"; exit 1; fi
	$(call four_state_run,$(VERIFY_DIR)/four-state-case/sim,$(addprefix $(VERIFY_DIR)/four-state-case/rtl/,$(notdir $(VERIFY_RTL))))
	@grep -q 'FOUR-STATE unknown apb_slverr' $(VERIFY_DIR)/four-state-case/sim/run.log && \
	  grep -q '^FOUR-STATE FAIL' $(VERIFY_DIR)/four-state-case/sim/run.log || \
	  { echo "four-state-case: the run did not find apb_slverr unknown"; exit 1; }
	@echo "four-state fails on apb_slverr without reset, as it must"

# SCAN SHIFT SIMULATION
# Cells are read from Liberty by Yosys, which leaves out the clock gates (tests/scan/clock_gate_cells.v). The
# SRAMs are behavioural models (tests/scan/sram_macros.sv) that store words and report every enable seen in shift.
SCAN_NETLIST ?= build/lmh/8_final.v
SCAN_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SECONDS := 300
SCAN_VERILATOR_FLAGS = --binary --timing -j $(VERIFY_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module lmh_scan_shift_tb

# Run in folder $(1) on the netlist $(2)
define scan_shift_run
	@test -f $(2) || { echo "scan-shift: no netlist $(2)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@TMPDIR=/tmp yosys -q -l $(1)/cells.log -p "read_liberty -ignore_miss_func -ignore_miss_dir $(SCAN_LIBERTY); \
	  write_verilog -noattr $(1)/cells.v"
	@python3 tests/scan/scan_chains.py --netlist $(2) --liberty $(SCAN_LIBERTY) --plusargs $(1)/plusargs --order $(1)/chains.txt \
	  > $(1)/trace.log 2>&1; cat $(1)/trace.log
	@timeout $(SCAN_SECONDS) verilator $(SCAN_VERILATOR_FLAGS) --Mdir $(1)/obj -o scan_shift \
	  tests/scan/lmh_scan_shift_tb.sv tests/scan/sram_macros.sv tests/scan/clock_gate_cells.v $(1)/cells.v $(2) \
	  > $(1)/verilator.log 2>&1 || { tail -20 $(1)/verilator.log; echo "scan-shift: Verilator failed"; exit 1; }
	@timeout $(SCAN_SECONDS) $(1)/obj/scan_shift $$(cat $(1)/plusargs) > $(1)/shift.log 2>&1; \
	  status=$$?; grep '^SCAN' $(1)/shift.log; \
	  if [ $$status -ne 0 ]; then echo "SCAN SHIFT FAIL, simulation ended with status $$status" | tee -a $(1)/shift.log; fi
endef

scan-shift: verify-kit
	$(call scan_shift_run,$(VERIFY_DIR)/scan-shift,$(SCAN_NETLIST))
	@grep -q '^SCAN trace PASS$$' $(VERIFY_DIR)/scan-shift/trace.log && \
	  grep -q '^SCAN sram: PASS' $(VERIFY_DIR)/scan-shift/shift.log && \
	  grep -q '^SCAN table: PASS' $(VERIFY_DIR)/scan-shift/shift.log && \
	  grep -q '^SCAN SHIFT PASS' $(VERIFY_DIR)/scan-shift/shift.log && \
	  ! grep -q 'FAIL' $(VERIFY_DIR)/scan-shift/shift.log || \
	  { echo "scan-shift: FAIL on $(SCAN_NETLIST), see $(VERIFY_DIR)/scan-shift"; exit 1; }

# The case ties low the scan input of the middle flop of chain 3 in a copy of the netlist.
scan-shift-case: verify-kit
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-case: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(VERIFY_DIR)/scan-shift-case
	python3 tests/cases/scan_cut_chain.py --netlist $(SCAN_NETLIST) --liberty $(SCAN_LIBERTY) --chain 3 \
	  --output $(VERIFY_DIR)/scan-shift-case/cut.v
	$(call scan_shift_run,$(VERIFY_DIR)/scan-shift-case/run,$(VERIFY_DIR)/scan-shift-case/cut.v)
	@grep -q '^SCAN chain 3: broken' $(VERIFY_DIR)/scan-shift-case/run/trace.log && \
	  grep -q '^SCAN chain 3: FAIL' $(VERIFY_DIR)/scan-shift-case/run/shift.log && \
	  grep -q '^SCAN SHIFT FAIL' $(VERIFY_DIR)/scan-shift-case/run/shift.log || \
	  { echo "scan-shift-case: the cut in chain 3 was not found"; exit 1; }
	@echo "scan-shift fails on a cut chain 3, as it must"

# The case moves A_MEN and A_WEN of table A, in a copy of the netlist, to copies of their gates with scan_en tied
# inactive. Table A alone must then show enables in shift, and a word of table A must change.
SCAN_CASE_MACRO := u_lookup.u_table_a.u_macro

scan-shift-sram-case: verify-kit
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-sram-case: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(VERIFY_DIR)/scan-shift-sram-case
	python3 tests/cases/scan_sram_ungated.py --netlist $(SCAN_NETLIST) --liberty $(SCAN_LIBERTY) \
	  --macro $(SCAN_CASE_MACRO) --pins A_MEN,A_WEN --output $(VERIFY_DIR)/scan-shift-sram-case/ungated.v
	$(call scan_shift_run,$(VERIFY_DIR)/scan-shift-sram-case/run,$(VERIFY_DIR)/scan-shift-sram-case/ungated.v)
	@log=$(VERIFY_DIR)/scan-shift-sram-case/run/shift.log; \
	  grep -q '^SCAN trace PASS$$' $(VERIFY_DIR)/scan-shift-sram-case/run/trace.log && \
	  grep -q '^SCAN sram $(SCAN_CASE_MACRO): FAIL, A_MEN at' $$log && \
	  [ $$(grep -c '^SCAN sram .*: FAIL' $$log) -eq 1 ] && \
	  grep -q '^SCAN sram: FAIL' $$log && \
	  grep -q '^SCAN table 0x0[89a-f]..: FAIL' $$log && \
	  grep -q '^SCAN table: FAIL' $$log && \
	  grep -q '^SCAN SHIFT FAIL' $$log || \
	  { echo "scan-shift-sram-case: the ungated enables of $(SCAN_CASE_MACRO) were not found"; exit 1; }
	@echo "scan-shift fails on $(SCAN_CASE_MACRO) with its enables ungated, as it must"
