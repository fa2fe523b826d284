yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set registers {access_valid read_clear access_address access_value access_delayed add_valid add_address add_value
  add_delayed forward_one_hit forward_two_hit read_data forward_one forward_two written_valid written_address}
set hits {forward_one_hit forward_two_hit}

proc read_side {side dir} {
  global kit registers hits outputs

  # READ
  design -reset
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
  read_slang --ignore-assertions --keep-hierarchy --top lmh_bank \
    $dir/lmh_bank.sv $dir/lmh_bank_sram.sv $dir/lmh_clock_gate.sv
  hierarchy -check -top lmh_bank
  yosys proc

  # CUT SRAM AND CLOCK GATES
  # The grade's hit registers are flattened into the bank like any other register.
  blackbox lmh_bank_sram* lmh_clock_gate*
  setattr -mod -unset keep_hierarchy *
  flatten
  expose -evert lmh_bank/c:u_sram lmh_bank/c:u_*_gate
  select -assert-none lmh_bank/c:* lmh_bank/t:\$* %d
  opt_clean
  set outputs {}
  foreach port [tee -q -s result.string select -list lmh_bank/o:*] {
    lappend outputs [lindex [split $port /] 1]
  }

  # GATED REGISTERS
  # A register behind a clock gate is clocked by clk and enabled by the gate's gated_clk, which is cut to a free
  # input that both sides share, while the gate's clk, enable and scan_en pins are compared. Any enable sequence is
  # allowed, so the proof covers the one that the latch-based gate gives when those pins agree.
  yosys cd lmh_bank
  foreach gate {access add read written} {
    set enable u_${gate}_gate.gated_clk
    foreach cell [tee -q -s result.string select -list w:$enable %a %x:+\[CLK\] t:\$dff %i] {
      set cell [lindex [split $cell /] 1]
      chtype -set \$dffe $cell
      setparam -set EN_POLARITY 1'1 $cell
      connect -port $cell \\EN $enable
      connect -port $cell \\CLK clk
    }
  }
  select -assert-none t:\$*ff* t:\$*latch* %u w:clk %a %x:+\[CLK\] t:\$dff t:\$dffe %u %i %d

  # REGISTERS AS OUTPUTS
  # The floor revision's hit register is repeated once a byte, to match the grade's copies.
  foreach register $registers {
    select -assert-any w:$register %a %ci1 t:\$dff t:\$dffe %u %i
    select -assert-none w:$register %a %ci1 %a w:* %d t:\$dff t:\$dffe %u %d
    if {[lsearch $hits $register] < 0} {
      expose w:$register
    } elseif {$side eq "gold"} {
      add -output ${register}_copies 4
      connect -set ${register}_copies $register,$register,$register,$register
    } else {
      add -output ${register}_copies 4
      connect -set ${register}_copies $register
    }
  }
  yosys cd ..
  check -assert
  yosys rename lmh_bank lmh_bank_$side
  design -stash $side
}

read_side gold $::env(GOLD_RTL)
read_side gate $::env(GATE_RTL)

# MITER
# Both sides start from the same arbitrary state: every register pair is assumed equal in the first step, and every
# copy of a hit equals the floor revision's register. Reset is a free input, so every state reached from reset is
# covered. The SRAM's read data is a shared free input, and every unit output and every SRAM and clock gate pin is
# compared in every step. The compare is exact, without -ignore_gold_x, because its match against x lets the solver
# pass any value.
design -reset
design -copy-from gold -as lmh_bank_gold lmh_bank_gold
design -copy-from gate -as lmh_bank_gate lmh_bank_gate
miter -equiv -flatten -make_outcmp lmh_bank_gold lmh_bank_gate lmh_bank_miter
hierarchy -top lmh_bank_miter

yosys cd lmh_bank_miter
add -input initial_step 1
fminit -seq initial_step 1,0 -posedge in_clk
foreach register $registers {
  if {[lsearch $hits $register] >= 0} {
    set register ${register}_copies
  }
  add -assume cmp_$register -if initial_step
}
foreach output $outputs {
  add -assert cmp_$output
  set cell [string trim [tee -q -s result.string select -list w:cmp_$output %co1 t:\$assert %i]]
  yosys rename [lindex [split $cell /] 1] equal_$output
}
yosys cd ..
