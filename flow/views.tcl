source [file dirname [info script]]/settings.tcl
# A derivative's views take the corners that its layout settings name.
if {[info exists ::env(LMH_LAYOUT_SETTINGS)] && $::env(LMH_LAYOUT_SETTINGS) ne ""} {
  source $::env(LMH_LAYOUT_SETTINGS)
}

set_thread_count $::env(THREADS)
set view_dir $::env(LMH_VIEW_DIR)
set spef_dir $::env(LMH_VIEW_SPEF_DIR)
set ::clock_tree_built 1

proc corner_name {corner} {
  return [string map {sg13g2_stdcell_ ""} [dict get $::corner_cell_lib $corner]]
}

if {[info exists ::env(LMH_VIEW_CORNER)]} {
  # TIMING MODEL
  # One corner a session: with several corners loaded, a timing model's fast arcs take the slow corner's clock
  # to output, which hides hold misses at the chip. The constraints are the functional mode's without the
  # ports' driving cells, which a timing model would otherwise count into every arc.
  set corner $::env(LMH_VIEW_CORNER)
  define_corners $corner
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_db $::env(LMH_VIEW_DB)
  read_spef -corner $corner $spef_dir/[corner_name $corner].spef
  read_sdc $::env(LMH_VIEW_SDC)

  set library ${top}_[corner_name $corner]
  write_timing_model -scene $corner -library_name $library -cell_name $top $view_dir/$library.lib
  puts "VIEWS $corner: $library.lib"

  # ABSTRACT
  if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    puts "VIEWS abstract: $top.lef"
  }
} elseif {[info exists ::env(LMH_VIEW_MODE)]} {
  # CONSTRAINTS
  # All three corners and their extraction are loaded, so that each port delay refers to the register nearest
  # the mean clock arrival at every corner. write_sdc puts that register's clock pin in place of the call to
  # the sign-off command's SDC helpers, so the file reads without them.
  set mode $::env(LMH_VIEW_MODE)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(LMH_VIEW_DB)
  foreach corner $corners {
    read_spef -corner $corner $spef_dir/[corner_name $corner].spef
  }
  read_sdc $::env(LMH_VIEW_SDC)

  write_sdc -no_timestamp $view_dir/${top}_$mode.sdc
  puts "VIEWS $mode: ${top}_$mode.sdc"
} else {
  error "views: LMH_VIEW_CORNER or LMH_VIEW_MODE must name the view to write"
}
