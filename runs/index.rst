Runs
====

One row per run that decided something. Slack is the worst setup (WNS) and hold slack at the slow corner with the
long-life derates and 0.3 ns setup uncertainty, from the flow's own timing unless the sign-off column is named.
Overflow is the global router's count of gcell edges over their adjusted capacity. DRC is the router's own count
after detailed routing, or the sign-off deck where it ran. Area is the standard-cell and SRAM area.

=====  ========  ===========================  ===============  ==========  ========  ==========  =====  ==============
Run    Level     Stage reached                WNS (ns)         TNS (ns)    Hold      Overflow    DRC    Area (um2)
=====  ========  ===========================  ===============  ==========  ========  ==========  =====  ==============
01     both      synthesis, N_PARK 32 and 16  -1.23 (synth)    -26.6                                    1,008,587
02a    dsc_part  placement, growth 1.15       +0.42            0                                        1,105,901
02b    dsc_part  routed, growth 1.34          +0.14            0           +0.06     2 edges     0      1,143,311
02b    dsc_part  sign-off timing              -0.096 sign-off  -0.86                                    1,143,311
03     dsc_part  whole sign-off, margin 0.2   +0.151 sign-off  0           +0.074              0 deck   1,151,621
04     dsc_top   routed, first views          +1.57            0           -0.00     2,724 edges 0      9,933,242
04     dsc_part  routed, per-pin ties         +0.55            0           +0.06     1 edge      0      1,173,528
=====  ========  ===========================  ===============  ==========  ========  ==========  =====  ==============

Records: "First synthesis and the parking-store size" (01), "Partition: first layout to routing" (02),
"Partition: first whole sign-off" (03), "First routed top" (04).
