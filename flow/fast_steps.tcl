# EVENT INPUT LEAVES
# The event input registers sit behind the ingest clock gate, whose tree reaches them over about 400 um of wire,
# and they were clocked up to 0.16 ns after the clock's mean at the fast corner, where the port's delays refer.
# Input hold then took up to two delay cells a bit, 1.42 ns of the 2.2 ns budget at slow. They get leaves of their
# own, moved up the gate's tree until input hold clears the repair margin with no cell.
set event_input_ports {ev_valid ev_data}
set event_leaf_master sg13g2_buf_8
set event_leaf_size 7

proc event_input_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regsub {\[[0-9]+\]$} [$bterm getName] {}] ni $::event_input_ports} continue
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[$inst findITerm CLK] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              dict set found [$inst getName] $inst
            }
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $found]
}

# Clock nets above a register, nearest first, as long as each is driven by a buffer.
proc clock_nets_above {inst} {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    lappend nets $net
  }
  return $nets
}

# The first cell above a register's clock pin that is not a buffer: its clock gate, or the clock port.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set cell [$driver getInst]
    if {[$cell findITerm A] eq "NULL"} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
}

proc worst_hold_slack {insts} {
  set worst 1e9
  foreach inst $insts {
    set slack [get_property [get_pins [$inst getName]/D] slack_min]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc layout_tree {} {
  set block [ord::get_db_block]
  set registers [event_input_registers]
  if {[llength $registers] == 0} {
    error "no event input registers found"
  }
  set target [expr {$::hold_repair_margin + 0.03}]
  puts [format "EVENT LEAVES %d registers, worst input hold %.3f ns before, target %.3f ns" \
    [llength $registers] [worst_hold_slack $registers] $target]

  # Registers move only within their own clock gate's tree, and only those that miss the target.
  set sources {}
  foreach inst $registers {
    if {[worst_hold_slack [list $inst]] >= $target} continue
    lassign [[$inst findITerm CLK] getAvgXY] - x y
    dict lappend sources [clock_source $inst] [list $inst $x $y]
  }
  set groups {}
  dict for {source located} $sources {
    set located [lsort -integer -index 2 $located]
    set count [expr {int(ceil([llength $located] / double($::event_leaf_size)))}]
    set size [expr {int(ceil([llength $located] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      lappend groups [lrange $located [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
    puts "EVENT LEAVES [llength $located] registers below $source in $count groups"
  }

  # A group stays on its own leaves unless a new leaf higher in its tree clears more hold.
  set group -1
  foreach members $groups {
    incr group
    set insts [lmap member $members { lindex $member 0 }]
    set before [worst_hold_slack $insts]
    set originals [lmap inst $insts { [$inst findITerm CLK] getNet }]
    set candidates [clock_nets_above [lindex $insts 0]]
    set name clk_core_event_leaf_$group
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::event_leaf_master] $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    set x 0
    set y 0
    foreach member $members {
      lassign $member inst px py
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $leaf_net
      incr x $px
      incr y $py
    }
    $leaf setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $leaf setPlacementStatus PLACED

    set input [$leaf findITerm A]
    set best_net NULL
    set best_slack $before
    foreach source $candidates {
      if {[clock_load_count $source] >= 8} continue
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $source
      detailed_placement -max_displacement {500 500}
      estimate_parasitics -placement
      set slack [worst_hold_slack $insts]
      puts [format "EVENT LEAVES %s on %s: %d registers, worst input hold %.3f ns" $name [$source getName] \
        [llength $insts] $slack]
      if {$slack > $best_slack} {
        set best_net $source
        set best_slack $slack
      }
      if {$slack >= $target} break
    }
    if {$best_net eq "NULL"} {
      foreach inst $insts net $originals {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $net
      }
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      detailed_placement -max_displacement {500 500}
      estimate_parasitics -placement
      puts [format "EVENT LEAVES %s: no net above improves on %.3f ns, the registers stay" $name $before]
      continue
    }
    if {[$input getNet] ne $best_net} {
      $input disconnect
      $input connect $best_net
      detailed_placement -max_displacement {500 500}
      estimate_parasitics -placement
    }
  }
}
