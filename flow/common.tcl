set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
# A derivative layout names its own settings file, which reads the base's and sets what differs.
if {[info exists ::env(LMH_LAYOUT_SETTINGS)] && $::env(LMH_LAYOUT_SETTINGS) ne ""} {
  source $::env(LMH_LAYOUT_SETTINGS)
} else {
  source $flow_dir/layout_settings.tcl
}

# A layout may also name steps of its own, procs called layout_NAME that the tree and route stages run.
if {[info exists ::env(LMH_LAYOUT_STEPS)] && $::env(LMH_LAYOUT_STEPS) ne ""} {
  source $::env(LMH_LAYOUT_STEPS)
}
proc layout_step {name} {
  if {[info procs ::layout_$name] ne ""} {
    ::layout_$name
  }
}

set_thread_count $::env(THREADS)
set build_dir $::env(LMH_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# LAYER RC
# Typical values, correlated against extraction for this kit; the corners scale them.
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
    set res_scale $scale
    set cap_scale $scale
    # A derivative may scale resistance and capacitance apart, as sign-off's extraction corners do.
    if {[info exists ::corner_res_scale]} {
      set res_scale [dict get $::corner_res_scale $corner]
      set cap_scale [dict get $::corner_cap_scale $corner]
    }
    dict for {layer values} $::layer_rc {
      lassign $values resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $res_scale}] -capacitance [expr {$capacitance * $cap_scale}]
    }
    dict for {via resistance} $::via_resistance {
      set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $res_scale}]
    }
    lassign $::signal_wire_rc resistance capacitance
    set_wire_rc -corner $corner -signal -resistance [expr {$resistance * $res_scale}] -capacitance [expr {$capacitance * $cap_scale}]
    lassign $::clock_wire_rc resistance capacitance
    set_wire_rc -corner $corner -clock -resistance [expr {$resistance * $res_scale}] -capacitance [expr {$capacitance * $cap_scale}]
  }
}

proc read_constraints {} {
  read_sdc $::func_sdc
  # The flow leaves scan_en free, so that the scan enable net is buffered and shift paths get hold repair.
  # scan_mode stays held: it is static in every mode, and timing it against the functional clock would
  # show its reset bypass as a false 10 ns path.
  unset_case_analysis [get_ports scan_en]
  # The scan enable itself is static in both modes, so its own paths to the scan and clock gate enables are
  # bounded by the shift period alone, over the 10 ns crossing bound. Shift paths from flop to flop stay timed.
  set_max_delay 40.0 -from [get_ports scan_en]
  # Port budgets count from the register nearest the mean clock arrival, which the flow chooses when it reads the
  # constraints, before the parasitics, and sign-off after its extraction: the APB inputs missed hold by up to
  # 0.036 ns at the fast corner after a repair at a 0.05 ns margin, and kept only 0.047 ns with 0.1 ns more
  # uncertainty and a 0.1 ns margin. The base's flow holds pclk to 0.15 ns more hold uncertainty than the
  # specification's 1.0 ns.
  set_clock_uncertainty -hold $::pclk_hold_uncertainty [get_clocks pclk]
}

# Checkpoints from the clock tree on are timed with propagated clocks and port delays from the mean arrival.
proc load_checkpoint {name {tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_corners
  read_db $::build_dir/$name
  read_constraints
  set_parasitics
  set_dont_use $::dont_use
  set_routing_layers -signal $::routing_layers
}

# Pins go where the pin placer puts them within their edge ranges, or, for a layout that names a pin file
# (pin_places_file, written by scripts/pin_places.tcl), exactly where that file puts them.
proc place_io_pins {} {
  if {![info exists ::pin_places_file]} {
    place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layers_vertical -min_distance 2 -min_distance_in_tracks
    return
  }
  set file [open $::pin_places_file]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name layer x_min y_min x_max y_max
    place_pin -pin_name $name -layer $layer -location [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] \
      -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
    incr count
  }
  close $file
  puts "PINS $count pins placed from $::pin_places_file"
}

proc save_checkpoint {name} {
  write_db $::build_dir/$name.tmp
  file rename -force $::build_dir/$name.tmp $::build_dir/$name
}

# Detailed route, then diodes where long nets still break the cumulative antenna ratio on the routed wires
# (global routing only estimated it), and the touched nets routed again. Returns the router's violations.
proc route_with_antennas {name} {
  set drc_report $::report_dir/${name}_drc.rpt
  set antenna_report $::report_dir/${name}_antenna.txt
  detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas -report_file $antenna_report]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3
    global_connect
    detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
  }
  set violations [detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $antenna_report]
  puts "ROUTE $name: $antenna_nets nets over the antenna ratio, $violations router violations"
  return $violations
}
