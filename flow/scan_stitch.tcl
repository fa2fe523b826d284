source [file dirname [info script]]/common.tcl
load_checkpoint 5_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SPARES
if {[info exists spare_mix]} {
  source $flow_dir/spares.tcl
}

# CLOCK DOMAINS
# Each flop is traced from its clock pin through clock gates and buffers back to a clock port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set flops [dict create clk_core {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName]: clock pin traces to '$clock', not to clk_core or pclk"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# A clock's flops are cut into strips of equal count from west to east, one strip a chain. Each strip is
# walked down its west half and back up its east half in serpentine bands, so that both ends of a chain lie
# toward the north edge, where the scan ports are.
set band [ord::microns_to_dbu 30.24]
proc serpentine {items descending} {
  global band
  set keyed {}
  foreach item $items {
    lassign $item - x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$descending ? -$row : $row}] [expr {$row % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

proc strips {items count} {
  set items [lsort -integer -index 1 $items]
  set total [llength $items]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

proc order_strip {items} {
  lassign [strips $items 2] west east
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

set chains {}
foreach strip [strips [dict get $flops clk_core] 7] {
  lappend chains [lmap item [order_strip $strip] { lindex $item 0 }]
}
lappend chains [lmap item [order_strip [dict get $flops pclk]] { lindex $item 0 }]

# A synchronizer's first stage never ends a chain, since its output would then reach a port.
set chains [lmap chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {[string match *first_stage_reg [[lindex $chain $last] getName]]} {
    set chain [linsert [lreplace $chain $last $last] end-1 [lindex $chain $last]]
  }
  set chain
}]

# SCAN PORTS
# The RTL ties every scan_out to one constant net. The ports are freed from it and each gets a buffer.
set tie_nets {}
for {set i 0} {$i < 8} {incr i} {
  set bterm [$block findBTerm "scan_out\[$i\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    if {$net ni $tie_nets} {
      lappend tie_nets $net
    }
  }
}
foreach net $tie_nets {
  if {[llength [$net getBTerms]] > 0} continue
  set drivers [$net getITerms]
  if {[llength $drivers] == 1 && [string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $drivers 0] getInst]
  }
  odb::dbNet_destroy $net
}

# Port buffers start at the scan enable's input buffer, in the channel below the corridor, and are legalized.
set anchor [lindex [[[$block findBTerm scan_en] getNet] getITerms] 0]
set anchor_box [[$anchor getInst] getBBox]
set buffer_master [$db findMaster sg13g2_buf_2]
proc port_buffer {name input_net output_net} {
  global block buffer_master anchor_box
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [$anchor_box xMin] [$anchor_box yMin]
  $inst setPlacementStatus PLACED
}

# STITCH
set report [open $report_dir/5_1_stitch.txt w]
for {set i 0} {$i < 8} {incr i} {
  set chain [lindex $chains $i]
  set chain_in [odb::dbNet_create $block "scan_chain_${i}_in"]
  port_buffer "scan_in_buffer_$i" [[$block findBTerm "scan_in\[$i\]"] getNet] $chain_in
  set previous $chain_in
  foreach inst $chain {
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set chain_out [odb::dbNet_create $block "scan_out\[$i\]"]
  [$block findBTerm "scan_out\[$i\]"] connect $chain_out
  port_buffer "scan_out_buffer_$i" $previous $chain_out

  puts [format "CHAIN %d %-8s %5d flops, first %s, last %s" $i [expr {$i < 7 ? "clk_core" : "pclk"}] \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $report "chain $i [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
}
close $report

# LEGALIZE
global_connect
detailed_placement -max_displacement {500 500}
check_placement -verbose

# CHECK
set open 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "$open scan flops have an open scan input"
}
save_checkpoint 5_1_stitch.odb
