set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# views
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {$::env(DESIGN) eq "dsc_top"} {
  read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_lef $::env(PART_LEF)
}

# corners: slow for setup, fast for hold; a view of one corner is written in a session of its own
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
}
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $kit_dir/lib/$lib.lib
  }
  if {$::env(DESIGN) eq "dsc_top"} {
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
    read_liberty -corner $corner $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$suffix.lib
    read_liberty -corner $corner $::env(PART_LIB_[string toupper $corner])
  }
}
