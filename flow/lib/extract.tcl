# parasitics of a routed stage by the kit's extraction rules in OpenROAD, read back by the repair that follows
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {$::env(DESIGN) eq "dsc_top"} {
  read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_lef $::env(PART_LEF)
}
read_def $::env(DEF)

define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF_OUT)
