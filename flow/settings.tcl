# KIT
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set table_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_masters [list $bank_master $table_master]
set macro_lefs [lmap master $macro_masters { string cat $kit_root/sg13g2_sram/lef/$master.lef }]

# The SRAM views have no -40 C corner, so the fast corner takes their -55 C view.
set corners {slow typ fast}
set corner_cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set corner_macro_suffix {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}
set cell_lib_dir $kit_root/sg13g2_stdcell/lib
proc corner_libs {corner} {
  global kit_root corner_cell_lib corner_macro_suffix macro_masters cell_lib_dir
  set libs [list $cell_lib_dir/[dict get $corner_cell_lib $corner].lib]
  foreach master $macro_masters {
    lappend libs $kit_root/sg13g2_sram/lib/${master}_[dict get $corner_macro_suffix $corner].lib
  }
  return $libs
}

# Scale on the layer RC of the flow's wire model: rc max at slow, rc min at fast.
set corner_rc_scale {slow 1.1 typ 1.0 fast 0.9}
# Sign-off extracts at the kit's nominal rules and scales capacitance alone by corner.
set extraction_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# CLOCK GRADE
# LMH_GRADE picks the SDC pair, and the functional one gives the clk_core period to synthesis and the checks.
# The 10 ns grade of releases 1.0 to 1.2 is the default.
set grade base
if {[info exists ::env(LMH_GRADE)] && $::env(LMH_GRADE) ne ""} {
  set grade $::env(LMH_GRADE)
}
set grade_sdc_prefix [expr {$grade eq "base" ? "lmh_" : "lmh_${grade}_"}]
set func_sdc [file join [file dirname [info script]] ${grade_sdc_prefix}func.sdc]
set shift_sdc [file join [file dirname [info script]] ${grade_sdc_prefix}shift.sdc]
set sdc_channel [open $func_sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {![regexp -line {^create_clock -name clk_core -period ([0-9.]+) } $sdc_text -> core_period]} {
  error "$func_sdc: no clk_core period"
}

# SYNTHESIS
set top lmh_top
set synth_period_ps [expr {round($core_period * 1000)}]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set synth_dont_use [concat $dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}]
