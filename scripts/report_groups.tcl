source [file join [file dirname [info script]] .. flow common.tcl]

# Timing of one mode on a placed or tree-stage database, as the trial of a grade reads it: the grade's own SDC with
# OCV and uncertainty, scan flops and clock gates in place, parasitics from placement. Writes the setup paths at the
# slow corner and the hold paths at the fast corner, one line a path, for scripts/path_groups.py.
set mode $::env(REPORT_MODE)
set out $::env(REPORT_OUT)
file mkdir [file dirname $out]

read_corners
read_db $::env(REPORT_DB)
set ::clock_tree_built $::env(REPORT_TREE)
set_parasitics
# A routed database is read with its extraction, one SPEF a corner named PREFIX_CORNER.spef.
if {[info exists ::env(REPORT_SPEF_PREFIX)] && $::env(REPORT_SPEF_PREFIX) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(REPORT_SPEF_PREFIX)_$corner.spef
  }
} else {
  estimate_parasitics -placement
}
# The SDC comes after the parasitics, as in sign-off: its port delays count from the register whose clock arrival
# is nearest the mean, and that register is chosen on the delays loaded when the SDC is read. Read before the
# extraction, the grade's closure database took a register 71 ps early at slow, and every port path read 71 ps kind.
read_sdc [set ${mode}_sdc]

# PATHS
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -format summary \
  -digits 3 > $out.setup.txt
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -format summary \
  -digits 3 > $out.hold.txt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# CLOCK ARRIVALS
# Each register's clock arrival against its clock's mean, at the slow and fast corners.
if {$::clock_tree_built} {
  set arrivals [open $out.clock.tsv w]
  puts $arrivals "clock\tpin\tcorner\tarrival_ns"
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corner_times} $pins {
      dict for {corner seconds} $corner_times {
        puts $arrivals [format "%s\t%s\t%s\t%.4f" $clock [get_full_name $pin] $corner [expr {$seconds * 1e9}]]
      }
    }
  }
  close $arrivals
}

# HOLD CELLS
# Each delay cell that hold repair inserted, with the nearest register pin, SRAM pin or port that it feeds.
proc first_sink {net} {
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock] || [$load findITerm CLK] ne "NULL"} {
        return [$load getName]/[[$iterm getMTerm] getName]
      }
      foreach output [$load getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
set holds [open $out.hold_cells.tsv w]
puts $holds "cell\tmaster\tsink"
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  puts $holds "[$inst getName]\t[[$inst getMaster] getName]\t[first_sink [[$inst findITerm X] getNet]]"
}
close $holds
