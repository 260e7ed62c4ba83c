Integration notes
=================

The block is delivered as the routed top ``dsc_top`` with its four partitions flat in the GDS, and as the
partition ``dsc_part`` alone for checks at its own level. ``make handoff`` collects the views under
``build/handoff``.

Views
-----

========================  ===========================================================================================
View                      Contents
========================  ===========================================================================================
``LEVEL.gds``             the layout with the kit's cells and SRAMs, pins on their drawing layers
``LEVEL.lef``             abstract with pins on Metal2 to Metal4, supply pins on TopMetal1 (partition) and
                          TopMetal2 (top), obstructions of every routing layer in use
``LEVEL_slow.lib``        timing model at slow_1p08V_125C, written in a session of one corner from constraints
``LEVEL_typ.lib``         without driving cells, with the clock tree's insertion delay as max_clock_tree_path
``LEVEL_fast.lib``        (typ_1p20V_25C and fast_1p32V_m40C)
``LEVEL.v``               the routed netlist without fill cells, scan chains stitched
``LEVEL.spef``            parasitics of the kit's extraction rules at nominal RC
``LEVEL.*.sdc``           constraints by mode (func, shift) with their fragments and the generated ``grade.sdc``
``grade.tcl``             the long-life grade script that writes ``grade.sdc`` from the installed kit
``clock_trunks.*.rpt``    the report of every clock trunk net against the layer and width rule
========================  ===========================================================================================

The Liberty views carry the long-life derates only where the constraints apply them: a parent that times the block
from its Liberty must source ``grade.sdc`` with ``SIGNOFF_CORNER`` set to the corner of the session, as the
block's own constraints do. The grade refuses any value that would loosen the installed kit.

Placement and pins
------------------

All signal pins of the top lie on its die edge: the channelizer and test ports on the west end of the spine, the
capture stream, the link clock and the link reset on its east end, the trigger stream at the north end of the P0/P1
channel and clk_core at the south end of the P2/P3 channel. The capture stream's framer is expected in the far
corner, which the 6.5 ns port budgets allow for; 3.5 ns of each link period stay inside the block.

Clocks and resets
-----------------

clk_core and clk_link are asynchronous. Every crossing runs through a two-stage synchronizer or a Gray-coded
pointer, bounded by an 8.0 ns maximum delay in the constraints. rst_core_n and rst_link_n are asserted
asynchronously and released through synchronizers; the minimum length of each is given in the specification
(section "Clocks, modes and resets"). Both clocks must run while either reset is asserted.

Scan
----

The top has 30 chains, each of at most 1,000 flops and on one clock: chains 0 to 23 run through the partitions
(six each), chains 24 to 28 hold the top's core-clock flops and chain 29 its link-clock flops. In shift mode
scan_en and test_mode are 1 and every clock runs at 25 MHz; test_mode opens the clock gates and bypasses the reset
synchronizers. The SRAMs' BIST inputs are tied inactive.

Power
-----

The top's supply pins are its TopMetal2 straps, at most 5 um wide, so the kit's wide-line spacing rule of TopMetal2
does not bind them. The static IR-drop limit of 2.5% is shared out as 1.5% inside a partition and 1.0% in the top.

Known limits
------------

The block is not signed off; the README and ``signoff/pending`` list what is open. The delay recurrence is a
third-order fit of the inverse-square law per partition, and its error grows with the dispersion measure: the
margins must cover it (specification, section "Delay recurrence accuracy").
