yosys -import
source [file dirname [info script]]/settings.tcl

set out_dir $::env(LMH_BUILD)
set report_dir $out_dir/reports
file mkdir $report_dir

# READ
set slow_libs [corner_libs slow]
foreach lib $slow_libs {
  read_liberty -lib $lib
}
read_slang --ignore-assertions --keep-hierarchy --top $top {*}$::env(LMH_RTL_FILES)
hierarchy -check -top $top

# Register arrays keep their words, so that every flop is named after its RTL register. Widened
# words (eight 18-bit corner amounts as four of 36 bits) would pair the wrong registers in the
# comparison with the RTL.
yosys proc
yosys memory -nowiden

# Each unit instantiated by the top keeps its own module until the size report is written.
foreach unit [tee -q -s result.string select -list-mod $top/c:* %M] {
  if {![rtlil::has_attr -mod $unit blackbox]} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}

# COARSE
# Booth recoding takes the 18 transform products from 11,170 to 9,244 cells a lane.
synth -top $top -flatten -booth -run :fine -extra-map +/choices/kogge-stone.v
opt

# FINE
# Synthesis's fine step, written out so that its optimizations keep don't-care bits: a register without a
# reset whose input is constant (low CORDIC angle bits, since every stage adds a constant step) then stays a
# register. Folded into constants, those registers made the final netlist differ from the RTL from a random
# start state (62 registers on the first whole run). It costs 34 registers and 752 cells.
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc
abc
opt -fast -keepdc
hierarchy -check
check

# MAP
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
# Flops take the name of the register bit they drive before mapping, since a flop with a set maps to an
# inverted reset flop whose output is then a private net.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script [file dirname [info script]]/abc.script {*}$lib_args {*}$dont_use_args -constr $out_dir/abc.constr -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORT AND WRITE
tee -o $report_dir/synth_stat.txt stat {*}$lib_args -top $top
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $report_dir/synth_check.txt check -mapped
tee -a $report_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
