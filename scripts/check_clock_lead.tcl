source [file join [file dirname [info script]] .. flow common.tcl]

# LIMITS
set lead_target 0.8            ;# SRAM clock pins ahead of the registers' mean arrival, slow corner
set lead_tolerance 0.2
# A clock grade other than the base takes its lead from its own section of the specification.
if {$grade ne "base"} {
  set spec_file [file join [file dirname [info script]] .. doc spec.rst]
  if {[info exists ::env(CHECK_SPEC)] && $::env(CHECK_SPEC) ne ""} {
    set spec_file $::env(CHECK_SPEC)
  }
  set spec [open $spec_file]
  set spec_text [read $spec]
  close $spec
  set pattern {The\s+grade's\s+SRAM\s+clock\s+lead\s+is\s+([0-9.]+)\s+ns\s+at\s+the\s+slow\s+corner}
  if {![regexp $pattern $spec_text -> lead_target]} {
    puts "FAIL lead: $spec_file states no SRAM clock lead for the $grade grade"
    exit 1
  }
  puts "INFO lead: $spec_file states $lead_target ns for the $grade grade"
}
set spread_limit 0.5           ;# every register's clock arrival from its clock's mean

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

set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend sram_pins [get_pins "[$inst getName]/$pin"]
    }
  }
}
result sram_pins [expr {[llength $sram_pins] == 18}] "[llength $sram_pins] SRAM clock pins"
set ready_pin [get_pins -quiet u_ingest.ev_ready_reg/CLK]
result ready [expr {[llength $ready_pin] == 1}] "ev_ready register u_ingest.ev_ready_reg"

# Latency of the rising edge at a pin, in ns, as {clock {corner ns}}.
proc latency {pin} {
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner seconds} $corners {
      dict set found $clock $corner [expr {$seconds * 1e9}]
    }
  }
  return $found
}

# MODES
foreach mode {func shift} {
  read_sdc [set ${mode}_sdc]
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner $corners {
    # Register arrivals
    set means {}
    dict for {clock pins} $registers {
      set times {}
      dict for {pin corner_times} $pins {
        if {![dict exists $corner_times $corner]} continue
        lappend times [expr {[dict get $corner_times $corner] * 1e9}]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      set spread [expr {max($latest - $mean, $mean - $earliest)}]
      dict set means $clock $mean
      result skew [expr {$spread <= $spread_limit}] [format \
        "%s %s %s: %d registers, mean %.3f ns, %.3f to %.3f ns, skew %.3f ns, %.3f ns from the mean (limit %.2f)" \
        $mode $corner $clock [llength $times] $mean $earliest $latest [expr {$latest - $earliest}] $spread $spread_limit]
    }

    # SRAM lead
    set leads {}
    foreach pin $sram_pins {
      set times [latency $pin]
      if {![dict exists $times clk_core $corner]} {
        result lead 0 "$mode $corner: [get_full_name $pin] has no clk_core arrival"
        continue
      }
      set lead [expr {[dict get $means clk_core] - [dict get $times clk_core $corner]}]
      lappend leads $lead
      if {$corner eq "slow"} {
        set ok [expr {abs($lead - $lead_target) <= $lead_tolerance}]
      } else {
        set ok [expr {$lead > 0}]
      }
      if {!$ok} {
        result lead 0 [format "%s %s: %s leads by %.3f ns" $mode $corner [get_full_name $pin] $lead]
      }
    }
    if {[llength $leads] > 0} {
      set wanted [expr {$corner eq "slow" ? [format "%.1f +- %.1f ns" $lead_target $lead_tolerance] : "ahead"}]
      puts [format "INFO lead %s %s: SRAM clock pins lead the registers by %.3f to %.3f ns, wanted %s" \
        $mode $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $wanted]
    }

    # The ev_ready register drives a port, so it stays on the balanced tree.
    if {[llength $ready_pin] == 1} {
      set insertion [dict get [latency $ready_pin] clk_core $corner]
      set offset [expr {$insertion - [dict get $means clk_core]}]
      result ready [expr {abs($offset) <= $spread_limit}] [format \
        "%s %s: ev_ready register insertion %.3f ns, %+.3f ns from the mean (limit %.2f)" $mode $corner $insertion $offset $spread_limit]
    }
  }
}

if {$failures} {
  puts "CHECK CLOCK LEAD FAIL ($failures)"
  exit 1
}
puts "CHECK CLOCK LEAD PASS"
