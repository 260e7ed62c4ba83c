# synthesis joins the names inside kept modules with / and the flat netlist with ., so ? stands for either
proc registers {pattern} {
    set found [get_cells -hierarchical -filter "full_name =~ $pattern"]
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

# the Gray-coded pointers and the run, clear and ready flags enter the other clock only through the staging
# FIFO's two-stage synchronizers, so the delay into a first stage is bounded below either period to keep the
# bits of a pointer within one receiving edge, and the hold check against the unrelated clock is dropped
# (data pins only, because the synchronizers' resets come from their own clock and stay timed)
set first_stages [get_pins -of_objects [registers u_stage?u_*_sync?stage1*] -filter "full_name =~ */D"]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to $first_stages
set_false_path -hold -from [get_clocks clk_core] -to $first_stages
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_link] -to $first_stages
set_false_path -hold -from [get_clocks clk_link] -to $first_stages

# the packet ends stay unchanged from before the packet pointer moves until the link side has read them, at
# least two link cycles later behind its synchronizer, so their paths into the link domain are bounded
# instead of timed edge to edge
set packet_ends [registers u_stage?u_write?end_pointer*]
set_max_delay 8.0 -ignore_clock_latency -from $packet_ends -to [get_clocks clk_link]
set_false_path -hold -from $packet_ends -to [get_clocks clk_link]
