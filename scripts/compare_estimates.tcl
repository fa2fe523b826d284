source [file join [file dirname [info script]] .. flow common.tcl]

# Placement and global-route parasitics of a tree-stage database, read on the worst global-route setup paths.
# REPORT_WIRE_RC, a signal resistance and capacitance at typical as in flow/common.tcl, adds a placement estimate
# with that wire model.
set out $::env(REPORT_OUT)
file mkdir [file dirname $out]
set path_count 300
if {[info exists ::env(REPORT_PATHS)] && $::env(REPORT_PATHS) ne ""} {
  set path_count $::env(REPORT_PATHS)
}

load_checkpoint $::env(REPORT_DB) 1
set block [ord::get_db_block]
set slow_scene [sta::find_scene slow]

proc write_summaries {name} {
  report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -format summary \
    -digits 3 > $::out.$name.setup.txt
  report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -format summary \
    -digits 3 > $::out.$name.hold.txt
  puts "$name: worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
  write_totals $name
}

# Wire capacitance of every signal net at the slow corner
proc write_totals {name} {
  set wire_cap 0.0
  set pins 0
  set nets 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net getITermCount] + [$db_net getBTermCount] < 2} {
      continue
    }
    set wire_cap [expr {$wire_cap + [sta::Net_wire_capacitance $net $::slow_scene max]}]
    incr pins [expr {[$db_net getITermCount] + [$db_net getBTermCount]}]
    incr nets
  }
  puts [format "%s: %d signal nets, %d pins, wire capacitance %.2f pF" $name $nets $pins [expr {$wire_cap * 1e12}]]
}

# The launch is the last clock pin on the path, so that each report starts there and the tree is left out.
proc launch_index {pins} {
  set launch 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {![$pin is_top_level_port] && [get_property $pin is_clock]} {
      set launch $index
    }
  }
  return $launch
}

proc report_paths {name} {
  set channel [open $::out.$name.paths.txt w]
  foreach path $::paths {
    lassign $path index launch throughs end
    set through_args {}
    foreach pin $throughs {
      lappend through_args -through $pin
    }
    puts $channel "PATH $index"
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -from $launch {*}$through_args -to $end \
      -fields {input_pins cap slew fanout net} -format full -digits 4 -no_line_splits
    puts $channel [sta::redirect_string_end]
  }
  close $channel
}

proc write_nets {name} {
  set channel [open $::out.$name.nets.tsv w]
  puts $channel "net\twire_cap_pf\tpin_cap_pf"
  foreach net $::path_nets {
    puts $channel [format "%s\t%.6f\t%.6f" [get_full_name $net] \
      [expr {[sta::Net_wire_capacitance $net $::slow_scene max] * 1e12}] \
      [expr {[sta::Net_pin_capacitance $net $::slow_scene max] * 1e12}]]
  }
  close $channel
}

# PLACEMENT ESTIMATE
estimate_parasitics -placement
write_summaries placement

# GLOBAL ROUTE
# The route stage's layers, adjustments and iterations.
set_routing_layers -signal $routing_layers -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 50 -congestion_report_file $out.congestion.rpt -verbose
estimate_parasitics -global_routing
write_summaries global_route

# WORST PATHS
# Path ends are dropped by the next report, so every pin is read out first.
set paths {}
set path_nets {}
set seen_nets [dict create]
set path_index 0
set channel [open $out.paths.tsv w]
puts $channel "path\tslack_ns\tarrival_ns\tlaunch\tend"
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]
  set launch [lindex $pins [launch_index $pins]]
  set data [lrange $pins [expr {[launch_index $pins] + 1}] end]
  lappend paths [list $path_index $launch [lrange $data 0 end-1] [lindex $data end]]
  puts $channel [format "%d\t%.4f\t%.4f\t%s\t%s" $path_index [sta::time_sta_ui [$path_end slack]] \
    [sta::time_sta_ui [$path_end data_arrival_time]] [get_full_name $launch] [get_full_name [lindex $data end]]]
  foreach pin $data {
    set net [$pin net]
    if {$net ne "NULL" && $net ne "" && ![dict exists $seen_nets [get_full_name $net]]} {
      dict set seen_nets [get_full_name $net] 1
      lappend path_nets $net
    }
  }
  incr path_index
}
close $channel

report_paths global_route
write_nets global_route

# GLOBAL ROUTE WIRES
# Length by layer from the router, and the pins' box against the SRAM macros.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set units [$block getDbUnitsPerMicron]
# The router's lengths come a tech layer each, cut layers included.
set layers {}
set layer_indexes {}
set index 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
    lappend layer_indexes $index
  }
  incr index
}
set channel [open $out.wires.tsv w]
puts $channel "net\tpins\thpwl_um\tmacros_crossed\tgcells_by_layer\t[join $layers \t]"
foreach net $path_nets {
  set db_net [sta::sta_to_db_net $net]
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set crossed 0
  foreach box $macro_boxes {
    lassign $box macro_x_low macro_y_low macro_x_high macro_y_high
    if {$x_low < $macro_x_high && $x_high > $macro_x_low && $y_low < $macro_y_high && $y_high > $macro_y_low} {
      incr crossed
    }
  }
  set guides {}
  foreach guide [$db_net getGuides] {
    dict incr guides [[$guide getLayer] getName]
  }
  set lengths [grt::route_layer_lengths $db_net]
  set lengths [lmap index $layer_indexes { lindex $lengths $index }]
  puts $channel [format "%s\t%d\t%.2f\t%d\t%s\t%s" [get_full_name $net] [expr {[llength $xs]}] \
    [expr {double($x_high - $x_low + $y_high - $y_low) / $units}] $crossed [join $guides ,] \
    [join [lmap length $lengths { format %.2f [expr {double($length) / $units}] }] \t]]
}
close $channel
report_wire_length -net [lmap net $path_nets { get_full_name $net }] -global_route -verbose -file $out.wire_length.csv

# PLACEMENT ESTIMATE ON THE SAME PATHS
estimate_parasitics -placement
report_paths placement
write_nets placement

# PROPOSED WIRE MODEL
if {[info exists ::env(REPORT_WIRE_RC)] && $::env(REPORT_WIRE_RC) ne ""} {
  set signal_wire_rc $::env(REPORT_WIRE_RC)
  set_parasitics
  estimate_parasitics -placement
  write_summaries proposal
  report_paths proposal
  write_nets proposal
}
