source [file dirname [info script]]/common.tcl
load_checkpoint 3_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM GRID
# The SRAMs' supply pins run north to south on Metal4, so Metal5 straps cross them and rise to the core straps.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen

# CHECK
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_checkpoint 4_pdn.odb
