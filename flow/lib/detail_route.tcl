set ::env(FROM) 5_global_route
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.3

# the router's own settings
set detail_route_args {}
if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
}

global_route -allow_congestion

# fill with plain cells only: decap cells break the kit's M1.b rule
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
detailed_route -output_drc $::env(OUT)/6_route.drc.rpt -droute_end_iter 64 {*}$detail_route_args

# long nets into the partitions' pins can break the antenna rule once routed: diodes, then the router again
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $::env(OUT)/6_route.drc.rpt -droute_end_iter 64 {*}$detail_route_args
}
write_db $::env(OUT)/6_route.odb
write_def $::env(OUT)/6_route.def
