read_db $::env(LMH_CASE_IN)

# Bank 0 belongs to the north row, whose pins face south: turn it to face north in place.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^gen_bank\\?\[0\\?\]\.} [$inst getName]]} {
    set bank $inst
  }
}
set box [$bank getBBox]
place_macro -macro_name [$bank getName] -orientation MX -exact \
  -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
write_db $::env(LMH_CASE_OUT)
