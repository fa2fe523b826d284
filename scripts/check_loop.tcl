source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
proc result {item ok message} {
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr ::failures
  }
}

# DESIGN
read_corners
read_db $::env(CHECK_DB)
set_parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $func_sdc
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
set period $core_period
set report_file [file join [file dirname $::env(CHECK_DB)] reports check_loop_path.txt]
file mkdir [file dirname $report_file]

# PATHS
# Each hop is read from a full timing report: its launch and capture edges give the cycles it takes, and
# its slack is kept for every corner. A hop that is missing, false or multicycle fails.
proc hop {bank name from to} {
  global corners period report_file
  set cycles {}
  set summary {}
  foreach corner $corners {
    foreach side {max min} {
      report_checks -from $from -to $to -path_delay $side -corner $corner -format full -digits 3 > $report_file
      set file [open $report_file]
      set text [read $file]
      close $file
      set edges [regexp -all -inline -line {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock clk_core \(rise edge\)$} $text]
      if {![regexp -line {^\s+(-?[\d.]+)\s+slack} $text -> slack] || [llength $edges] < 6} {
        result $name 0 "bank $bank: no $side path at $corner"
        return
      }
      set launch [lindex $edges 2]
      set capture [lindex $edges 5]
      set taken [expr {round(($capture - $launch) / $period) + ($side eq "min" ? 1 : 0)}]
      lappend cycles $taken
      lappend summary "$corner $side $slack"
      result $name [expr {$taken == 1 && $slack >= 0}] \
        "bank $bank, $corner [expr {$side eq "max" ? "setup" : "hold"}]: $taken cycle, slack $slack ns"
    }
  }
  return [lsort -unique $cycles]
}

proc cells {bank pattern} {
  return [get_pins -regexp [string map [list BANK $bank] $pattern]]
}

for {set bank 0} {$bank < 8} {incr bank} {
  set forward_one [cells $bank {gen_bank\[BANK\]\.u_bank\.forward_one\[\d+\]_reg/CLK}]
  set forward_one_data [cells $bank {gen_bank\[BANK\]\.u_bank\.forward_one\[\d+\]_reg/D}]
  set sram [string map [list BANK $bank] {gen_bank\[BANK\].u_bank.u_sram.u_macro}]

  # BANK LOOP
  # Forward register 1, operand select, add and clamp, back to forward register 1 and to the write data pins.
  hop $bank loop $forward_one $forward_one_data
  hop $bank loop_write $forward_one [get_pins $sram/B_DIN*]

  # UPDATE LATENCY
  # The crossbar register reaches the port A address (first SRAM cycle), the SRAM read lands in the read
  # register (second), and one cycle of logic drives the port B pins.
  set crossbar [cells $bank {u_crossbar\.gen_register\[BANK\]\.address\[\d+\]_reg/CLK}]
  set read_register {gen_bank\[BANK\]\.u_bank\.read_data\[\d+\]_reg}
  hop $bank update_address $crossbar [get_pins $sram/A_ADDR*]
  hop $bank update_read [get_pins $sram/A_CLK] [cells $bank $read_register/D]
  hop $bank update_write [cells $bank $read_register/CLK] [get_pins $sram/B_DIN*]
  set add_address [cells $bank {gen_bank\[BANK\]\.u_bank\.add_address\[\d+\]_reg/CLK}]
  hop $bank update_write_address $add_address [get_pins $sram/B_ADDR*]
}
puts "NOTE update latency: crossbar register to the port B pins is 2 SRAM cycles and 1 cycle of logic, written at the third edge"

if {$failures} {
  puts "CHECK LOOP FAIL ($failures)"
  exit 1
}
puts "CHECK LOOP PASS"
