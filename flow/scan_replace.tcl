source [file dirname [info script]]/common.tcl
load_checkpoint 2_floorplan.odb

# SCAN FLOPS
# Each flop is rebuilt under its own name as the kit's scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1), since
# swapMaster refuses the extra pins and scan_replace renames the flops. The swap runs before the power grid,
# where scan_replace crashes on this kit.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> kind]} continue
  set scan_master [$db findMaster sg13g2_s$kind]
  if {$scan_master eq "NULL"} {
    error "[$inst getName]: no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  # Scan inputs stay open until the chains are stitched by location after global placement.
  [$scan_flop findITerm SCE] connect $scan_enable
  incr replaced
}

# CHECK
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} {
    incr plain
  } elseif {[string match sg13g2_sdf* $name]} {
    incr scan
  }
}
puts "SCAN $scan scan flops, $plain plain flops"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
set report [open $report_dir/3_scan.txt w]
puts $report "scan_flops $scan"
close $report

save_checkpoint 3_scan.odb
