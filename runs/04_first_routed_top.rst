First routed top
================

The top was placed on the partition's views and taken through the clock tree, routing and extraction. Three runs
failed before it routed, each for a reason in the floorplan or the views.

Failed runs
-----------

The first floorplan put both staging FIFO SRAMs at the west end of the east half: the channel mouths were searched
with a starting value that no pin could lower. The mouths are now the pins' own extent.

Detailed routing then stopped with ``DRT-0073``: no access point for 200, then 400, partition pins. The abstract
had been written with every used layer blocked over the whole partition, which covered the pins themselves. The
abstract now keeps the shapes and their gaps (``write_abstract_lef`` with its default bloat), and the partition's
pins take every second track of Metal2 and Metal4 in its 287 um channel.

The next route left ten shorts between the trigger stream's wires and VSS at the north edge, in the P0/P1 channel:
the followpin rails of the channel's top rows brought their via stacks under the pins. The top now has no rows
within 8 um of its north and south edges.

Sign-off of the routed top
--------------------------

The whole sign-off of that layout (``signoff run signoff/dsc_top.toml -j 10``) passed bench, coverage, mutants,
gatesim, power, static IR drop, routing, crossings, equivalence and every timing check but three:

.. code-block:: text

   FAIL  antenna      12 nets break an antenna rule: net4689 on Metal4 at u_part0/cw_data[19] (ratio 464.39,
         at most 200.00), net4695 on Metal4 at u_part2/cw_data[25] (ratio 228.36) and 10 more
   FAIL  electrical   13 pins over; worst rebuffer5967/A 1.177 ns (at most 1)
   FAIL  slack        hold/func/fast_1p32V_m40C: -0.012917 ns, u_stage.u_write.data_pin[23]$_DFF_P_/Q to
         u_stage.u_sram.g_half[0].u_macro/A_DIN[23]; 1 of 9155 endpoints miss
   ERROR lvs          inside/dsc_part: nothing shows that this macro is clean

The channelizer bus runs on Metal4 across the spine into the partitions' pins, whose gate area the abstract now
carries, so the check sees long antennas that the flow's single repair before detailed routing did not catch. The
flow now checks antennas after detailed routing and, while any remain, inserts diodes and routes again (up to three
rounds). The slew misses were on buffers added by the repair after global routing, against the nominal RC; limits
are now repaired with a 15% margin, since sign-off extracts 1.12 times the capacitance. The hold miss of 13 ps at a
staging FIFO input led to a hold margin of 0.15 ns at the top. LVS of the top needs the partition's own sign-off on
the same GDS, which the partition's second whole run gives.

With these changes the top routed with no router violation and no antenna violation, setup slack +1.29 ns and hold
slack +0.07 ns by the flow's timing (run 05).
