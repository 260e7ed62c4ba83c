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

define_corners slow fast
read_liberty -corner slow $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $kit_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $kit_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
if {$::env(DESIGN) eq "dsc_top"} {
  read_liberty -corner slow $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty -corner slow $::env(PART_LIB_SLOW)
  read_liberty -corner fast $::env(PART_LIB_FAST)
}
