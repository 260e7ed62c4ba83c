Partition: first layout to routing
==================================

The partition at N_PARK = 16 went through floorplan, placement, clock tree, global and detailed routing and
extraction with the flow as committed at that point.

Outline
-------

The floorplan derives the outline from the netlist: cells and SRAMs at 52 % of the core, 1.5:1. With a growth of
1.15 from synthesis to layout the die was 1765.92 x 1186.92 um, and utilization at placement was 0.534 with the
SRAMs, over the 52 % target before the tree and hold repair were in. The cell area grew 1.34 times from synthesis
to global route, so the growth factor was set to 1.34. The next run gave a die of 1828.32 x 1228.50 um (ratio
1.488) and 52 % at global route and after routing.

Timing
------

===============================  ==========  ==========  ===============
Stage                            Setup WNS   Hold WNS    Area (um2)
===============================  ==========  ==========  ===============
global placement, before repair  -1.12 ns                1,008,587 synth
placement after repair           +0.42 ns                1,105,901
clock tree                       +0.19 ns    +0.10 ns    1,143,499
global route                     +0.31 ns    +0.10 ns    1,145,731
routed, extracted (flow)         +0.14 ns    +0.06 ns    1,143,311
===============================  ==========  ==========  ===============

Global routing left two gcell edges one or two tracks over their adjusted capacity, with free tracks beside them,
and detailed routing finished with no violation.

Sign-off timing on that layout (``signoff run signoff/dsc_part.toml --only timing``) failed two items:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.096233 ns (at least 0), u_park.g_bank[2].g_entry[1].next[1]$_DFF_P_/Q
        to u_park.g_bank[2].u_grant.grant_next[4]$_DFF_P_/D; 15 of 9267 endpoints miss, by 0.8612 ns in all
   fail slew/func/slow_1p08V_125C: 36 pins over; worst g_bank[2].u_bank.read_data[24]$_DFF_P_/RESET_B 1.376 ns

Causes and fixes
----------------

The flow extracts at nominal RC, and sign-off at 1.12 times the capacitance for the slow corner. The grant path,
which the specification fixes at one cycle, lost about 0.25 ns to that. The flow now repairs setup with a margin of
0.2 ns at every stage. The next run passed sign-off slack at every mode and corner.

Every flop without a reset holds its RESET_B pin high, so synthesis left one tie cell driving 4,454 pins. Placement
buffered that net into long chains, and the far ends missed the 1.0 ns transition limit. Splitting the tie after
placement did not help, because the chains were already in. The flow now gives each tied pin its own tie cell
before global placement.

The SRAM clock pins were first hung on the nearest leaf of the register tree, which was a gated leaf. They now join
only ungated leaves.
