# a copy of a placed partition with one SRAM turned and one pin moved off the channel, which the
# floorplan check must refuse: openroad -exit, env GOOD (DEF) and BAD (DEF to write)
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(GOOD)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
set pin [lindex [[$block findBTerm rd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $pin $layer 0 [expr {[$die yMax] - 200}] 200 [$die yMax]
write_def $::env(BAD)
