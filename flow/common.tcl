set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/layout_settings.tcl

set_thread_count $::env(THREADS)
set build_dir $::env(LMH_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# Layer RC at typical, from the kit's placement and routing correlation
set layer_rc {
  Metal1 {8.54576E-03 1e-10}
  Metal2 {2.53519E-03 1.69121E-04}
  Metal3 {1.54329E-03 1.82832E-04}
  Metal4 {6.31424E-04 1.66454E-04}
  Metal5 {6.84051E-04 8.57431E-05}
}
set via_resistance {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3}
set signal_wire_rc {2.07259E-03 1.73072E-04}
set clock_wire_rc {2.48603E-03 1.44812E-04}

proc read_corners {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_parasitics {} {
  foreach corner $::corners {
    set scale [dict get $::corner_rc_scale $corner]
    dict for {layer values} $::layer_rc {
      lassign $values resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    }
    dict for {via resistance} $::via_resistance {
      set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
    }
    lassign $::signal_wire_rc resistance capacitance
    set_wire_rc -corner $corner -signal -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    lassign $::clock_wire_rc resistance capacitance
    set_wire_rc -corner $corner -clock -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  }
}

proc read_constraints {} {
  read_sdc $::flow_dir/lmh_func.sdc
  # The flow leaves scan_en and scan_mode free, so that the scan enable and reset bypass nets are buffered and shift paths get hold repair.
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

proc load_checkpoint {name} {
  read_corners
  read_db $::build_dir/$name
  read_constraints
  set_parasitics
  set_dont_use $::dont_use
  set_routing_layers -signal $::routing_layers
}

proc save_checkpoint {name} {
  write_db $::build_dir/$name.tmp
  file rename -force $::build_dir/$name.tmp $::build_dir/$name
}

# Event pins face the coordinate tables on the west edge, readout pins the channel on the east edge,
# and every other pin enters through the corridor in the north bank row.
proc constrain_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set north {}
  set south_top [$core yMin]
  set north_bottom [$core yMax]
  set table_bottom [$core yMax]
  set table_top [$core yMin]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$name eq $::bank_master} {
      if {[$box yMin] > $middle} {
        lappend north [list [$box xMin] [$box xMax]]
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
      } else {
        set south_top [expr {max($south_top, [$box yMax])}]
      }
    } elseif {$name eq $::table_master} {
      set table_bottom [expr {min($table_bottom, [$box yMin])}]
      set table_top [expr {max($table_top, [$box yMax])}]
    }
  }
  set corridor_west 0
  set corridor_east 0
  set north [lsort -integer -index 0 $north]
  for {set i 1} {$i < [llength $north]} {incr i} {
    set west [lindex $north [expr {$i - 1}] 1]
    set east [lindex $north $i 0]
    if {$east - $west > $corridor_east - $corridor_west} {
      set corridor_west $west
      set corridor_east $east
    }
  }

  set event_pins [list ev_ready ev_valid]
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend event_pins "ev_data\[$bit\]"
  }
  set readout_pins {}
  set north_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match ro_* $name]} {
      lappend readout_pins $name
    } elseif {![string match ev_* $name]} {
      lappend north_pins $name
    }
  }

  set to_um {value { ord::dbu_to_microns $value }}
  set_io_pin_constraint -pin_names $event_pins \
    -region left:[apply $to_um $table_bottom]-[apply $to_um $table_top]
  set_io_pin_constraint -group -order -pin_names $event_pins
  set_io_pin_constraint -pin_names $readout_pins \
    -region right:[apply $to_um $south_top]-[apply $to_um $north_bottom]
  set_io_pin_constraint -pin_names $north_pins \
    -region top:[apply $to_um $corridor_west]-[apply $to_um $corridor_east]
}
