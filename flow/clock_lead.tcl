# SRAM CLOCK LEAD
# The clock tree stage gives each group of SRAMs a buffer named clk_core_sram_GROUP on an early branch. The group
# is slowed by delay cells ahead of that buffer until the SRAM clock pins below it lead the registers' mean
# arrival by about 0.8 ns at the slow corner. The tuning runs again at global route, whose long clock wires on
# the upper layers are faster than the placement estimate.
set sram_lead 0.8
# The routed clock wires of the far branches came out up to 0.15 ns longer than the global-route estimate, which
# put banks 2 and 3 at a 1.019 ns lead with a 0.1 ns tolerance; at 0.05 ns the tuning ends nearer the target.
set sram_lead_tolerance 0.05
set lead_delay_cells {
  0.60 sg13g2_dlygate4sd3_1
  0.35 sg13g2_dlygate4sd2_1
  0.20 sg13g2_dlygate4sd1_1
  0.08 sg13g2_buf_2
}

proc pin_latency {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_core $corner] * 1e9}]
}

proc sram_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clk_core_sram_(north_west|north_east|south_west|south_east|tables)$} [$inst getName] -> group]} continue
    set pins {}
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          lappend pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
        } elseif {[$load findITerm X] ne "NULL" && [[$load findITerm X] getNet] ne "NULL"} {
          lappend nets [[$load findITerm X] getNet]
        }
      }
    }
    dict set groups $group $pins
  }
  return $groups
}

proc tune_sram_lead {parasitics} {
  set groups [sram_groups]
  set count [llength [concat {*}[dict values $groups]]]
  if {$count != 18} {
    error "the SRAM clock groups hold $count pins, not 18"
  }
  for {set round 0} {$round < 12} {incr round} {
    set register_mean [mean_clock_arrival clk_core slow]
    set changed 0
    dict for {group pins} $groups {
      set times [lmap pin $pins { pin_latency $pin slow }]
      set lead [expr {$register_mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "LEAD round %d %-12s registers %.3f ns, SRAM pins %.3f to %.3f ns, lead %.3f ns" $round $group \
        $register_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $lead]
      set excess [expr {$lead - $::sram_lead}]
      if {$excess <= $::sram_lead_tolerance} continue
      foreach {delay cell} $::lead_delay_cells {
        if {$excess >= $delay} break
      }
      insert_buffer -buffer_cell $cell -load_pins [get_pins clk_core_sram_$group/A] \
        -buffer_name clk_core_sram_${group}_delay -net_name clk_core_sram_${group}_delay_net
      incr changed
    }
    if {!$changed} break
    detailed_placement -max_displacement {500 500}
    {*}$parasitics
  }
}
