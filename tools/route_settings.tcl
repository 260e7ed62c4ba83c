# the router keeps the clock range of set_routing_layers in its global route alone, and its detailed route
# takes the cheapest layer for the last microns into a pin, mostly Metal3, so the trunks get their layers
# net by net
source $::env(FLOW_DIR)/lib/clock_trunks.tcl
set_net_routing -layers $trunk_layers [clock_trunk_nets]

# the trunks are routed first and give way last, which keeps the router from narrowing them beside other
# nets' jogs
set detail_route_args [list -first_nets [lmap net [clock_trunk_nets] {$net getName}]]
