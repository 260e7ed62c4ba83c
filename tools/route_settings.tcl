# the router keeps the clock range of set_routing_layers in its global route alone, and its detailed route
# takes the cheapest layer for the last microns into a pin, mostly Metal3, so the trunks get their layers
# net by net
source $::env(FLOW_DIR)/lib/clock_trunks.tcl
set_net_routing -layers $trunk_layers [clock_trunk_nets]
