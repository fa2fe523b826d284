yosys -import

proc read_side {side dir} {
  global outputs

  # READ
  # UNITS as lmh_top sets it
  design -reset
  read_slang --ignore-assertions -G UNITS=16 --top lmh_control $dir/lmh_control.sv
  hierarchy -check -top lmh_control
  yosys proc
  select -assert-none t:\$*ff* t:\$*latch* %u w:clk %a %x:+\[CLK\] t:\$dff %i %d
  check -assert
  set outputs {}
  foreach port [tee -q -s result.string select -list lmh_control/o:*] {
    lappend outputs [lindex [split $port /] 1]
  }
  yosys rename lmh_control lmh_control_$side
  design -stash $side
}

read_side gold $::env(GOLD_RTL)
read_side gate $::env(GATE_RTL)

# MITER
# Each side starts from its own arbitrary state with reset asserted in the first step, and every output is compared
# from the second step on. Reset is free after the first step. The compare is exact, without -ignore_gold_x, because
# its match against x lets the solver pass any value.
design -reset
design -copy-from gold -as lmh_control_gold lmh_control_gold
design -copy-from gate -as lmh_control_gate lmh_control_gate
miter -equiv -flatten -make_outcmp lmh_control_gold lmh_control_gate lmh_control_miter
hierarchy -top lmh_control_miter

yosys cd lmh_control_miter
add -input initial_step 1
add -input later_step 1
fminit -seq initial_step 1,0 -posedge in_clk
fminit -seq later_step 0,1 -posedge in_clk
add -assume in_rst -if initial_step
foreach output $outputs {
  add -assert cmp_$output -if later_step
  set cell [string trim [tee -q -s result.string select -list w:cmp_$output %co1 t:\$assert %i]]
  yosys rename [lindex [split $cell /] 1] equal_$output
}
yosys cd ..
