source [file join [file dirname [info script]] .. flow common.tcl]

# Timing of every bank's loop on a synthesized netlist with no wires, ideal clocks and the slow corner: the worst
# path from a forward or hit register back to forward_one, and its number of cells. Reads LOOP_NETLIST.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_corners
read_verilog $::env(LOOP_NETLIST)
link_design $top
set ::clock_tree_built 0
read_sdc $func_sdc

for {set bank 0} {$bank < 8} {incr bank} {
  set prefix "gen_bank\[$bank\].u_bank"
  set ends [get_pins -quiet "$prefix.forward_one\[*\]_reg/D"]
  if {[llength $ends] != 32} {
    puts "FAIL loop: bank $bank has [llength $ends] forward_one registers, not 32"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $ends -group_path_count 1] 0]
  set cells 0
  set pins [[$path path] pins]
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  set start [lsearch -inline -glob [lreverse [lmap pin $pins { get_full_name $pin }]] */Q]
  puts [format "LOOP bank %d: slack %.3f ns, %d cells, from %s" $bank [expr {[$path slack] * 1e9}] $cells $start]
}
