source [file dirname [info script]]/common.tcl

# HAND-OFF VIEWS
# One corner a session: with several corners loaded, a timing model's fast arcs take the slow corner's clock
# to output, which hides hold misses at the chip. The parasitics are sign-off's own extraction for the corner,
# and the constraints are the functional mode's without the ports' driving cells, which a timing model would
# otherwise count into every arc.
set corner $::env(LMH_VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $build_dir/8_final.odb
set ::clock_tree_built 1
read_sdc $::env(LMH_VIEW_SDC)
read_spef -corner $corner $::env(LMH_VIEW_SPEF)

set library lmh_top_[string map {sg13g2_stdcell_ ""} [dict get $corner_cell_lib $corner]]
write_timing_model -scene $corner -library_name $library -cell_name $top $view_dir/$library.lib
puts "VIEWS $corner: $view_dir/$library.lib"

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $view_dir/$top.v
  puts "VIEWS abstract: $view_dir/$top.lef, netlist: $view_dir/$top.v"
}
