source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set banks 8

proc report_eco {name} {
  global report_dir
  set timing_report $report_dir/$name.txt
  report_tns -digits 3 > $timing_report
  report_wns -digits 3 >> $timing_report
  report_worst_slack -max -digits 3 >> $timing_report
  report_worst_slack -min -digits 3 >> $timing_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing_report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing_report
  set flag_pin [get_pins -quiet u_control.floored_reg/D]
  if {$flag_pin ne ""} {
    report_checks -path_delay max -to $flag_pin -fields {slew cap fanout} -digits 3 >> $timing_report
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 6])}]
  }
  return [expr {$worst * 1e3}]
}

# Latest arrival over the loaded corners, which is the slow corner's.
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} {
    return 0.0
  }
  return [$path arrival]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Each signal net's pins, with their cells' masters and places, to find the nets that the edits change.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the base database"
  }
  return $net
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc add_cell {name master} {
  global db block eco_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name ($master)"
  }
  lappend eco_cells $inst
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "ECO: cannot create net $name"
  }
  return $net
}

# Every load of a net moves to a new net, which the new gate drives; the old net then feeds only that gate.
proc gate_after {net gate_name master input_pin output_pin other_pins} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set gated [add_net ${gate_name}_net]
  set gate [add_cell $gate_name $master]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  [$gate findITerm $input_pin] connect $net
  [$gate findITerm $output_pin] connect $gated
  dict for {pin other} $other_pins {
    [$gate findITerm $pin] connect $other
  }
  return $gate
}

proc place_at {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
  $inst setPlacementStatus PLACED
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# BASE DATABASE
# The frozen base's final database and the final stage's extraction of it. Nothing is extracted in this session
# before routing: extraction drops the router's patches from the stored wires (DRT-1010 in the repair trials).
set ::clock_tree_built 1
read_corners
read_db $::env(LMH_ECO_BASE_DB)
read_constraints
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $routing_layers
set db [ord::get_db]
set block [ord::get_db_block]
set base_spef $::env(LMH_ECO_BASE_SPEF)
foreach corner $corners {
  read_spef -corner $corner $base_spef
}
report_eco 9_eco_before

set eco_cells {}
set original_insts [dict create]
foreach inst [$block getInsts] {
  dict set original_insts [$inst getName] [[$inst getMaster] getName]
}
set base_signatures [net_signatures]

# The global router follows every edit from here on, and the fill is put back after routing.
remove_fillers
global_route -start_incremental

# BANK SELECT NETS
# In each bank the clamp drives bits 0 to 30 of the result through one shared net (a NAND3 output, then buffers)
# that passes the sum; held low, every one of those bits and the matching SRAM write data read the positive
# limit, which is 0 for a delayed update. Bit 31 of the result and of the write data are gated on their own.
set bank_edits {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set prefix "gen_bank\[$bank\].u_bank"
  # The result bit's gate has one input shared by every bit (the positive limit) and one of its own, whose
  # gate in turn takes the shared select.
  set first_level {}
  for {set bit 0} {$bit < 31} {incr bit} {
    set result [root_net [[[find_inst "$prefix.forward_one\[$bit\]_reg"] findITerm D] getNet]]
    set roots {}
    foreach net [input_nets [[$result getFirstOutput] getInst]] {
      lappend roots [root_net $net]
    }
    lappend first_level $roots
  }
  set limit {}
  foreach net [lindex $first_level 0] {
    set everywhere 1
    foreach roots $first_level {
      if {[lsearch -exact $roots $net] < 0} {
        set everywhere 0
      }
    }
    if {$everywhere} {
      lappend limit $net
    }
  }
  if {[llength $limit] != 1} {
    error "ECO: bank $bank has [llength $limit] nets shared by the result gates ([lmap net $limit {$net getName}])"
  }
  set shared {}
  foreach roots $first_level {
    set second {}
    foreach net $roots {
      if {$net eq [lindex $limit 0]} continue
      foreach input [input_nets [[$net getFirstOutput] getInst]] {
        lappend second [[root_net $input] getName]
      }
    }
    if {$roots eq [lindex $first_level 0]} {
      set shared [lsort -unique $second]
    } else {
      set common {}
      foreach name $shared {
        if {[lsearch -exact $second $name] >= 0} {
          lappend common $name
        }
      }
      set shared $common
    }
  }
  if {[llength $shared] != 1} {
    error "ECO: bank $bank has [llength $shared] nets shared by the result bits at the second level ($shared)"
  }
  set select [$block findNet [lindex $shared 0]]
  set select_driver [[$select getFirstOutput] getInst]
  if {![string match sg13g2_nand3_* [[$select_driver getMaster] getName]]} {
    error "ECO: bank $bank shared net [$select getName] is driven by [[$select_driver getMaster] getName], not a NAND3"
  }
  set sign [root_net [[[find_inst "$prefix.forward_one\[31\]_reg"] findITerm D] getNet]]
  set macro [find_inst "$prefix.u_sram.u_macro"]
  set write_sign [root_net [[$macro findITerm {B_DIN[31]}] getNet]]
  set delayed [[[find_inst "$prefix.add_delayed_reg"] findITerm Q] getNet]
  set valid [[[find_inst "$prefix.add_valid_reg"] findITerm Q] getNet]
  dict set bank_edits $bank [list $select $sign $write_sign $delayed $valid]
  puts "ECO bank $bank: select [$select getName], sign [$sign getName], write sign [$write_sign getName]"
}

# FLAG BUDGET
# Arrival at each bank's sign at the slow corner, and the distance from it to the flag register's site at the
# banks' centroid, before any edit.
set budget_report [open $report_dir/9_eco_budget.txt w]
set site_x 0
set site_y 0
dict for {bank nets} $bank_edits {
  lassign [iterm_xy [[lindex $nets 1] getFirstOutput]] x y
  incr site_x $x
  incr site_y $y
}
set site_x [expr {$site_x / $banks}]
set site_y [expr {$site_y / $banks}]
puts $budget_report [format "flag register site (banks' centroid): %.1f %.1f um" [ord::dbu_to_microns $site_x] [ord::dbu_to_microns $site_y]]
dict for {bank nets} $bank_edits {
  set sign_pin [[lindex $nets 1] getFirstOutput]
  lassign [iterm_xy $sign_pin] x y
  set arrival [pin_arrival [sta_pin $sign_pin]]
  puts $budget_report [format "bank %d: sign arrival %.3f ns (slow), %.1f um to the site" $bank \
    [sta::time_sta_ui $arrival] [ord::dbu_to_microns [expr {abs($x - $site_x) + abs($y - $site_y)}]]]
}
close $budget_report

# BANK EDITS
# floor = delayed and sign; the select is held low by the floor, bits 31 by the delayed flag, and the flag
# term counts the floor only with the add stage's valid.
dict for {bank nets} $bank_edits {
  lassign $nets select sign write_sign delayed valid
  set name "eco_bank$bank"
  set sign_gate [gate_after $sign ${name}_sign sg13g2_nor2b_1 B_N Y [dict create A $delayed]]
  set write_gate [gate_after $write_sign ${name}_write_sign sg13g2_nor2b_1 B_N Y [dict create A $delayed]]
  set no_floor [add_net ${name}_no_floor]
  set floor_gate [add_cell ${name}_floor sg13g2_nand2_1]
  [$floor_gate findITerm A] connect $delayed
  [$floor_gate findITerm B] connect $sign
  [$floor_gate findITerm Y] connect $no_floor
  set select_gate [gate_after $select ${name}_select sg13g2_and2_2 A X [dict create B $no_floor]]
  set term [add_net [db_name "bank_floor\[$bank\]"]]
  set term_gate [add_cell ${name}_term sg13g2_nor2b_1]
  [$term_gate findITerm A] connect $no_floor
  [$term_gate findITerm B_N] connect $valid
  [$term_gate findITerm Y] connect $term
  foreach {gate anchor} [list $sign_gate $sign $write_gate $write_sign $floor_gate $sign $select_gate $select $term_gate $sign] {
    lassign [iterm_xy [$anchor getFirstOutput]] x y
    place_at $gate $x $y
  }
}

# IMPORTED LOGIC
# The fan-in of the flag register and of the STATUS read bit, taken from the patched netlist (eco_cones.tcl).
source $::env(LMH_ECO_CONES)
set new_nets [dict create]
proc cone_net {reference} {
  global new_nets block
  lassign $reference kind name
  switch $kind {
    base {
      return [find_net $name]
    }
    hand {
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} {
        error "ECO: the hand-built net $name is missing"
      }
      return $net
    }
    flop - new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [add_net [db_name $name]]
      }
      return [dict get $new_nets $name]
    }
  }
  error "ECO: unknown net kind $kind"
}

foreach cell $eco_cells_data {
  lassign $cell name master pins
  set inst [add_cell $name $master]
  dict for {pin reference} $pins {
    [$inst findITerm $pin] connect [cone_net $reference]
  }
}

# STATUS READ BIT
# The register keeps its place; its old input cone is left without loads and taken out below.
set swept_roots {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name master exists pins
  if {!$exists} continue
  set inst [find_inst $name]
  set d_pin [$inst findITerm D]
  lappend swept_roots [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [cone_net [dict get $pins D]]
}

# DEAD LOGIC
# Cells whose outputs drive nothing are removed, back along the old cone.
set removed 0
while {[llength $swept_roots] > 0} {
  set net [lindex $swept_roots 0]
  set swept_roots [lrange $swept_roots 1 end]
  if {[$net isSpecial]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master] || [string match sg13g2_dfrbp* $master] || [[$inst getMaster] isBlock]} continue
  set inputs [input_nets $inst]
  puts "ECO removed: [$inst getName] ($master)"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend swept_roots {*}$inputs
}
puts "ECO: $removed cells of the old STATUS read cone removed"

# FLAG REGISTER
# One scan flop at the banks' centroid, on an ungated clk_core leaf with slew headroom at every corner, and in
# the nearest clk_core chain.
set flag_endpoint [lsearch -inline -index 0 $eco_endpoints u_control.floored_reg]
set flag [add_cell u_control.floored_reg sg13g2_sdfrbpq_1]
[$flag findITerm D] connect [cone_net [dict get [lindex $flag_endpoint 3] D]]
[$flag findITerm Q] connect [cone_net {flop floored}]
set tie [add_cell eco_flag_tie sg13g2_tiehi]
set tie_net [add_net eco_flag_tie_net]
[$tie findITerm L_HI] connect $tie_net
[$flag findITerm RESET_B] connect $tie_net
place_at $flag $site_x $site_y
place_at $tie $site_x $site_y

# Ungated clk_core nets: the port's net and every net below it through buffers only.
set ungated {}
set frontier [list [[$block findBTerm clk_core] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[buffer_cell $inst] && [[$iterm getMTerm] getName] eq "A" && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend frontier [[$inst findITerm X] getNet]
    }
  }
}
set leaves {}
foreach net $ungated {
  if {[string match clk_core_sram* [$net getName]] || [string match clk_core_early* [$net getName]]} continue
  set registers 0
  set loads 0
  set macro 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$macro || $registers == 0 || $loads >= 8} continue
  lassign [iterm_xy [$net getFirstOutput]] x y
  lappend leaves [list $net [expr {abs($x - $site_x) + abs($y - $site_y)}]]
}
set leaves [lrange [lsort -integer -index 1 $leaves] 0 5]
if {[llength $leaves] == 0} {
  error "ECO: no ungated clk_core leaf with room for the flag register"
}

set clock_report [open $report_dir/9_eco_clock.txt w]
set best {}
foreach candidate $leaves {
  lassign $candidate net distance
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [sta_pin $iterm]
    }
  }
  [$flag findITerm CLK] connect $net
  estimate_parasitics -placement
  set headroom 1e9
  set flag_pin [sta_pin [$flag findITerm CLK]]
  foreach corner $corners {
    foreach pin [concat $sinks [list $flag_pin]] {
      set headroom [expr {min($headroom, 150.0 - [pin_slew $pin $corner])}]
    }
  }
  [$flag findITerm CLK] disconnect
  puts $clock_report [format "leaf %s: driver %.1f um from the site, %d loads, worst slew headroom %.1f ps with the flag register" \
    [$net getName] [ord::dbu_to_microns $distance] [llength $sinks] $headroom]
  if {$headroom >= 20.0 && $best eq ""} {
    set best $net
  }
}
if {$best eq ""} {
  error "ECO: no nearby clk_core leaf keeps 20 ps of clock slew headroom with the flag register"
}

# Arrival at the leaf's sinks from the base's extraction, then with the register attached and the leaf
# estimated again.
foreach corner $corners {
  read_spef -corner $corner $base_spef
}
set leaf_sinks {}
foreach iterm [$best getITerms] {
  if {[$iterm isInputSignal]} {
    lappend leaf_sinks [sta_pin $iterm]
  }
}
estimate_parasitics -placement
set before [dict create]
foreach pin $leaf_sinks {
  dict set before [sta::get_full_name $pin] [pin_arrival $pin]
}
[$flag findITerm CLK] connect $best
estimate_parasitics -placement
set shift 0.0
dict for {name arrival} $before {
  set now [pin_arrival [sta::find_pin $name]]
  set shift [expr {max($shift, abs($now - $arrival))}]
}
puts $clock_report [format "leaf %s: register clock arrival at the slow corner moved by at most %.1f ps (placement estimates)" \
  [$best getName] [expr {$shift * 1e12}]]
foreach corner $corners {
  read_spef -corner $corner $base_spef
}
close $clock_report

# Scan: the flag register goes between the two consecutive chain flops on clk_core nearest to it.
set chain_pair {}
set nearest 1e18
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || $inst eq $flag} continue
  set scan_net [[$inst findITerm SCD] getNet]
  if {$scan_net eq "NULL"} continue
  set previous [[root_net $scan_net] getFirstOutput]
  if {$previous eq "NULL" || ![string match sg13g2_sdfrbp* [[[$previous getInst] getMaster] getName]]} continue
  if {[lsearch -exact $ungated [[$inst findITerm CLK] getNet]] < 0} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set chain_pair [list [$previous getInst] $inst]
  }
}
if {$chain_pair eq ""} {
  error "ECO: no clk_core chain link found for the flag register"
}
lassign $chain_pair previous next
set link [[$next findITerm SCD] getNet]
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect [cone_net {flop floored}]
[$flag findITerm SCD] connect $link
[$flag findITerm SCE] connect [[$next findITerm SCE] getNet]
puts "ECO scan: flag register between [$previous getName] and [$next getName]"

# PLACEMENT
# The flag register's input gates sit beside it, so that only the eight terms travel. Other new cells start at
# the mean place of the cells they connect to, a few rounds so that chains of new cells settle, then only new
# cells are legalized: every other cell is locked.
set flag_cone {}
set frontier [list [[$flag findITerm D] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[lsearch -exact $eco_cells $inst] < 0 || $inst eq $flag || [lsearch -exact $flag_cone $inst] >= 0} continue
  if {[string match eco_bank* [$inst getName]]} continue
  lappend flag_cone $inst
  place_at $inst $site_x $site_y
  lappend frontier {*}[input_nets $inst]
}
puts "ECO placement: [llength $flag_cone] cells of the flag register's input cone beside it"

for {set round 0} {$round < 4} {incr round} {
  foreach inst $eco_cells {
    if {$inst eq $flag || $inst eq $tie || [string match eco_bank* [$inst getName]]} continue
    if {[lsearch -exact $flag_cone $inst] >= 0} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] ox oy
        if {[[$other getInst] getPlacementStatus] eq "NONE"} continue
        incr x $ox
        incr y $oy
        incr count
      }
    }
    if {$count > 0} {
      place_at $inst [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}

# FANOUT
# A base net that now drives new loads besides its own can pass the fanout limit of 8, and the resizer may not
# touch it. The new loads then share a buffer of their own, so that no base load moves.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $eco_cells [$driver getInst]] >= 0} continue
  set new_loads {}
  set base_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[lsearch -exact $eco_cells [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
    } else {
      lappend base_loads $iterm
    }
  }
  set loads [expr {[llength $new_loads] + [llength $base_loads]}]
  if {$loads <= 8 || [llength $new_loads] == 0} continue

  # Where the base loads alone fill the net, the ones nearest the new loads go behind the buffer as well.
  set x 0
  set y 0
  foreach iterm $new_loads {
    lassign [[$iterm getInst] getLocation] lx ly
    incr x $lx
    incr y $ly
  }
  set x [expr {$x / [llength $new_loads]}]
  set y [expr {$y / [llength $new_loads]}]
  set extra [expr {[llength $base_loads] + 1 - 8}]
  set moved $new_loads
  if {$extra > 0} {
    set ranked {}
    foreach iterm $base_loads {
      lassign [[$iterm getInst] getLocation] lx ly
      lappend ranked [list $iterm [expr {abs($lx - $x) + abs($ly - $y)}]]
    }
    foreach entry [lrange [lsort -integer -index 1 $ranked] 0 [expr {$extra - 1}]] {
      lappend moved [lindex $entry 0]
    }
  }
  if {[llength $moved] > 8} {
    error "ECO: net [$net getName] has [llength $moved] loads to move behind one buffer"
  }
  set name "eco_fanout_[llength $eco_cells]"
  set shared [add_net ${name}_net]
  set buffer [add_cell $name sg13g2_buf_2]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $shared
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $shared
  place_at $buffer $x $y
  puts "ECO fanout: [$net getName] had $loads loads, [llength $moved] moved behind $name"
}

# Base cells stay untouched by the repairs below, which may only size and buffer the new logic.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
set guarded {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  # A new net whose loads are all base cells is guarded too: the resizer can only buffer in front of loads.
  set new_driver 0
  set new_load 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $eco_cells [$iterm getInst]] >= 0} {
      if {[$iterm isOutputSignal]} {
        set new_driver 1
      } elseif {[$iterm isInputSignal]} {
        set new_load 1
      }
    }
  }
  set base_loads_only [expr {$new_driver && !$new_load}]
  if {!$new_driver || $base_loads_only} {
    $net setDoNotTouch 1
    lappend guarded [list $net $new_load]
  }
}
foreach inst $locked {
  $inst setDoNotTouch 1
}

detailed_placement -max_displacement {300 300}
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $base_spef
}
# The flag terms cross up to 1.4 mm, so their wires are buffered. A repair that stops on one net leaves the
# rest as it is, for sign-off to judge.
if {[catch {repair_design -slew_margin 20 -cap_margin 25 -max_wire_length 400} message]} {
  puts "ECO design repair: $message"
}
if {[catch {repair_timing -setup -setup_margin 0.1} message]} {
  puts "ECO setup repair: $message"
}

# Hold buffers may also go on base nets in front of new loads. Base cells are left out, so an endpoint whose only
# loads are base cells keeps its hold slack, which sign-off judges.
foreach entry $guarded {
  lassign $entry net new_load
  if {$new_load} {
    $net setDoNotTouch 0
  }
}
if {[catch {repair_timing -hold -hold_margin 0.05} message]} {
  puts "ECO hold repair: $message"
}
detailed_placement -max_displacement {300 300}
check_placement -verbose
foreach inst $locked {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach entry $guarded {
  [lindex $entry 0] setDoNotTouch 0
}
report_eco 9_eco_placed

# CELL COUNT
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_insts $name]} {
    incr added
  } elseif {[dict get $original_insts $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set count_report [open $report_dir/9_eco_cells.txt w]
puts $count_report "added $added, resized $resized, removed $removed"
close $count_report
puts "ECO cells: added $added, resized $resized, removed $removed"

# ROUTING
# Wires of every net whose pins changed or moved are taken off, so the router builds them afresh, except the
# clock leaf, whose wire is kept and extended to the new register.
set rerouted 0
dict for {name signature} [net_signatures] {
  if {[dict exists $base_signatures $name] && [dict get $base_signatures $name] eq $signature} continue
  set net [$block findNet $name]
  if {$net eq $best} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO routing: $rerouted nets unrouted"
global_route -end_incremental -congestion_report_file $report_dir/9_eco_congestion.rpt
save_checkpoint 9_eco_edit.odb

set violations [route_with_antennas 9_eco]

# FILL
filler_placement $fillers
global_connect
check_placement -verbose

# DATABASE AND VIEWS
# The written constraints are the functional mode's as committed, with scan_en held at 0.
save_checkpoint 9_eco.odb
write_def $build_dir/9_eco.def
write_verilog -remove_cells $fillers $build_dir/9_eco.v
set_case_analysis 0 [get_ports scan_en]
catch {reset_path -from [get_ports scan_en]}
write_sdc -no_timestamp $build_dir/9_eco.sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/9_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco.spef
}
report_eco 9_eco_timing
if {$violations > 0} {
  error "detailed route left $violations violations, see $report_dir/9_eco_drc.rpt"
}
