Integration notes
=================

The block is delivered as the routed top ``dsc_top``, 3,760.32 x 2,929.50 um, with its four partitions flat in the
GDS, and as the partition ``dsc_part`` alone for checks at its own level. ``make handoff`` collects the views under
``build/handoff``. Every figure below names the run that produced it, and the run records in ``runs/`` give the
commit of each run's flow.

Three releases exist, and all three are signed off.

=======  ==========  ==============================================================================================
Release  Commit      What it changed
=======  ==========  ==============================================================================================
1.0      29026c6     first implementation of both levels (runs 12 and 13)
1.1      7ad8717     an ECO on release 1.0's routed layouts: an antenna diode beside twelve partition input cells
                     and the long-stall fix of design review C7 (runs 16 to 18)
2.0      5eff16e     a new implementation of both levels from one RTL (runs 19 and 20): the fixes of design review
                     findings C8 and C9, spare cells at both levels, a partition abstract that blocks Metal1 to
                     Metal5 over the whole outline, a top that routes only in its spine and channels, a spine grown
                     from 362.88 to 442.26 um, and a diode at every partition input in the partition's own layout
=======  ==========  ==============================================================================================

This checkout builds the layouts of run 23: release 2.0's constraints with the partition's RTL mended for design
review D1 (the passed window) and E10 (done entries beside it), and release 2.0's flow with two repairs of the
routed layout mended. They are signed off but are not a release, and a chip should take release 2.0 at 5eff16e
until one is cut. The partition's outline and pin plan are those of release 1.0, and its ports and their timing
budgets are unchanged. Figures that name run 19 come from release 2.0's layouts. Figures that name an earlier run
belong to release 1.0 or 1.1 and were not measured again on release 2.0. Run 23's main figures are in the README
and in its run record.

Views
-----

========================  ===========================================================================================
View                      Contents
========================  ===========================================================================================
``LEVEL.gds``             the layout with the kit's cells and SRAMs, pins on their drawing layers
``LEVEL.lef``             abstract with signal pins on Metal2 to Metal4, supply pins on TopMetal1 (partition) and
                          TopMetal2 (top), obstructions of every layer in use
``LEVEL_slow.lib``        timing model at slow_1p08V_125C, written in a session of one corner from constraints
``LEVEL_typ.lib``         without driving cells, with the clock tree's insertion delay as min and max
``LEVEL_fast.lib``        clock_tree_path (typ_1p20V_25C and fast_1p32V_m40C), with the long-life aging in its
                          tables
``dsc_part_*.plain.lib``  the partition's timing models without the aging, for timing the top with its stand-alone
                          SDC only
``LEVEL.sim.v``           the routed netlist without fill cells, scan chains stitched, for simulation
``LEVEL.lvs.v``           the routed netlist with its fill and other physical cells, for LVS
``LEVEL.CORNER.spef``     sign-off's extraction at slow_1p08V_125C (maximum RC) and fast_1p32V_m40C (minimum RC)
``LEVEL.*.*.sdc``         stand-alone constraints by mode (func, shift) and corner, written by the timer with every
                          budget as a number and the grade's derates of that corner
``grade.sdc``             the generated long-life derates and limits
``grade.tcl``             the long-life grade script that writes ``grade.sdc`` from the installed kit
``clock_trunks.*.rpt``    the report of every clock trunk net against the layer and width rule
``spare_cells.*.rpt``     the spare table: instance, cell, location and group of every spare cell
``MANIFEST.txt``          every file with its size, and the commit of the checkout
========================  ===========================================================================================

The Liberty views carry the aging of the long-life grade in their tables and no OCV. At slow_1p08V_125C every late
delay is 1.06 times that of the plain timing model, which covers the late clock-to-output arcs and the max
clock_tree_path. At fast_1p32V_m40C every early delay is 0.97 times the plain one, which covers the early
clock-to-output arcs (the groups with an sdf_cond) and the min clock_tree_path. The typ_1p20V_25C view carries no
derate. A setup or hold table is the difference of a late and an early path, so only the part on the aged side is
scaled, and the largest insertion of the related clock stands in for the clock's share. This keeps every check at
least as tight as the grade makes it in the flat design. The library names end in ``_aged`` (``dsc_part_slow_aged``)
to keep them apart from the plain models. ``make handoff`` writes each view from the plain model with
``scripts/age_liberty.py`` and checks every table value against the plain model and the grade with
``scripts/lib_derate.tcl``.

A parent that times the block from these views applies only its own OCV to the block's instances, for example
``set_timing_derate -late -cell_delay 1.05`` and ``set_timing_derate -early -cell_delay 0.95`` on the block's
instances. It must not source the aging of ``grade.sdc`` on top, because that would count the aging twice. The
project's own top-level timing and sign-off read the plain models with ``grade.sdc``, which applies the whole grade
to the partition's arcs as to every cell. The stand-alone SDC of ``dsc_top`` does the same, so the top is timed
with it against ``dsc_part_*.plain.lib``, which the hand-off carries for that purpose only. A grade tightened with
``-aging`` or ``-fast_early`` needs views written again from the plain models.

Top outline and pins
--------------------

The top is one rectangle with no margin between die and core. P0 and P1 lie north of a horizontal spine, P2 and P3
(mirrored) south of it, and two plain channels of 29.76 um separate P0 from P1 and P2 from P3. The spine runs from
y = 1,243.62 to 1,685.88 um (442.26 um), grown from run 12's 362.88 um because the blocked partitions moved the
top's wire out of them (run 19, own check of the channels). All signal pins lie on the die edge.

===================================================  =====  ========  ==========================================
Ports                                                Side   Layer     Place (run 19)
===================================================  =====  ========  ==========================================
chan_data, chan_valid, chan_octet, rst_core_n,       west   Metal3    spine, y = 1,253.7 to 1,675.8 um
scan_en, test_mode, scan_in[29:0], scan_out[29:0]
cap_tdata, cap_tvalid, cap_tlast, cap_tuser,         east   Metal3    spine, y = 1,328.0 to 1,434.3 um
cap_tready, clk_link, rst_link_n
trig_data, trig_valid, trig_ready                    north  Metal2,   mouth of the P0/P1 channel,
                                                            Metal4    x = 1,867.7 to 1,892.6 um
clk_core                                             south  Metal4    mouth of the P2/P3 channel, x = 1,880.16 um,
                                                                      0.4 um wide like its trunk
===================================================  =====  ========  ==========================================

The capture stream's framer is expected in the far corner, which the 6.5 ns port budgets allow for. The trigger
stream enters from the north and the channelizer from the west, each to input registers near its pins.

The top's abstract blocks Metal1 to Metal5 over the four partition outlines, TopMetal1 over the die but for strips
at most 28.42 um wide along its edges, and TopMetal2 between y = 28 and 2,912 um, the band of its own straps (run
19). Over the spine and the channels, Metal1 to Metal5 are blocked only where the top has its own shapes, and the
gaps between them stay open: 0.02 mm2 on Metal1, 0.61 mm2 on Metal2, 0.40 mm2 on Metal3, 0.62 mm2 on Metal4 and
0.57 mm2 on Metal5, measured on run 19's abstract. A chip router that reads only the abstract can therefore run
wires beside the top's signals and clock trunks there. To keep the chip's wires off the block, the chip must place
its own routing blockage on Metal1 to Metal5 over the whole die. Release 1.1's top abstract left 2.6 to 6.1 mm2
open on each of Metal2 to Metal5, over the partitions as well.

The spine's cell rows and their Metal1 rails run to the west and east edges, and the abstract lists the rail ends
there as supply pin shapes. No rows lie within 8 um of the north and south edges, where the trigger and clock pins
enter the channels.

Partition abstract
------------------

The partition is 1,865.28 x 1,243.62 um, placed in R0 in the north row and MX in the south row of the top. Its four
SRAMs lie in two rows along the long edges with 6 um halos, and the logic between them. In release 2.0 its abstract
blocks the whole outline on Metal1 to Metal5, so that no top wire can enter a partition on those layers (run 19).

=====================  ==================================================================================
Item                   Partition (run 19)
=====================  ==================================================================================
Signal pins            234, all on the south edge between x = 794.78 and 1,069.54 um, in the channel between
                       the two south SRAMs, on Metal2 and Metal4, both vertical at a pitch of 0.48 um
clk_core pin           Metal4 at x = 932.64 um, 0.4 x 0.8 um, in the middle of the channel
Supply pins            TopMetal1 straps over the full height, 2.2 um wide, each net at a pitch of 50.4 um
Obstructions           Metal1 to Metal5 over the whole outline, except an opening on each pin's own layer from
                       the south edge to 0.6 um past the pin's inner end and 0.6 um either side of it.
                       TopMetal1 from x = 28.42 to 1,845.02 um
Pin openings           0.6 um takes one wire of the double trunk rule onto a pin and no second wire beside it.
                       The partition keeps its own wires out of the openings, so the top's wire there meets
                       only the pin (``make own-abstract`` checks the openings against the routed layout)
Layer left free        TopMetal2
Antenna figures        every input pin carries the gate area that it drives and the diffusion area of its diode
                       (ANTENNAGATEAREA, ANTENNADIFFAREA with their layer), and every output pin its
                       driver's diffusion area
=====================  ==================================================================================

Every partition input except the five unread bits of ``tc_data`` has an antenna diode (``sg13g2_antennanp``) in the
partition's own layout, beside each cell that the input drives, on a free site in the rows between that cell and
the pin, so that the run from the pin joins the diode below the layer that collects the charge. The stricter
antenna deck over the merged top judges them (``make antenna-strict``). The top routes its signals only in the
spine and the channels, and its own check finds no top wire or via inside a partition outline on Metal1 to Metal5
(``make own-top-wire``, run 19). Release 1.1's top had 36.0 mm of wire there in the gaps of its abstract.

Spare cells
-----------

Both levels carry spare cells for a metal-only change, in groups on a 140 um grid over the logic rows
(specification, section "Spare cells"). In the partition the groups stand in the spine between the two SRAM rows
and in the channels between the SRAMs of each row. At the top they stand in the spine, across the die and beside
the two staging FIFO macros. The plain channels between the partitions get no group. Each group holds one each of
``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_mux2_1``,
``sg13g2_buf_2``, ``sg13g2_buf_8`` and the scan flop with reset ``sg13g2_sdfrbpq_1``, with a ``sg13g2_tielo`` that
holds every spare input low and a ``sg13g2_tiehi`` left free. Every register of the partition's sequencer, bank
grants, parking store and delay generator, and of the top's merge, drain and staging FIFO logic, lies within 150 um
of a group. The table gives run 19's own check of the spare cells.

=====  ======  ======  ==========================================  ================================
Level  Groups  Spares  Functional cells (share of spares)          Farthest register from a group
=====  ======  ======  ==========================================  ================================
Part   92      828     39,501 (2.1 %)                              132.5 um
Top    92      828     21,727 (3.8 %)                              119.5 um
=====  ======  ======  ==========================================  ================================

The spares are named ``spare_gN_CELL`` (group N) with ties ``spare_gN_tielo`` and ``spare_gN_tiehi``, and each
level's spare table (``spare_cells.LEVEL.rpt`` in the hand-off) lists instance, cell, location and group. Every
spare, its ties and its tie net are fixed and dont_touch. A spare flop is held in reset, and its clock pin sits on
the nearest leaf net of ``clk_core`` that clocks registers alone. The spares are placed after the scan chains are
stitched, so no spare flop is on a chain.

A metal-only change takes a spare by moving its input pins from the group's tie to the new nets and its output to
the load, and reroutes only the touched nets. A spare flop's reset goes to the reset net of a neighbouring flop of
the same domain. A flop added to a scan chain lengthens it by one, and the scan shift simulation must then be given
the new length.

Routing and supply layers
-------------------------

=========  ==================  ===================  ============================================================
Level      Signals             Supply grid          Clock trunks
=========  ==================  ===================  ============================================================
dsc_part   Metal1 to Metal5    Metal1 rails,        Metal4 and Metal5, double width and spacing, root to the
                               Metal5 over the      last gate level
                               SRAMs, TopMetal1
dsc_top    Metal1 to Metal5    Metal1 rails,        as above
                               TopMetal1,
                               TopMetal2, Metal5
                               at the FIFO SRAMs
=========  ==================  ===================  ============================================================

Sign-off found no signal net above Metal5 and no supply wire above the level's top supply layer at either level
(run 19).

Supply hook-up
--------------

The top's supply pins are its TopMetal2 straps. They run east to west over the whole die, 4.0 um wide, 48 for VDD
(y = 58 to 62 um and every 60 um above, the last at 2,878 to 2,882 um) and 49 for VSS (y = 28 to 32 um and every
60 um above, the last at 2,908 to 2,912 um). Each strap ends on the west and east edges, where the chip's grid
joins it, because no layer lies above TopMetal2. No strap is wider than 5 um, so the kit's wide-line spacing rule of
TopMetal2 does not bind them (run 19, own check of TopMetal2 spacing: 97 shapes, none wider than 5 um).

Inside the top, TopMetal2 joins the top's own TopMetal1 straps (2.2 um wide, 50.4 um pitch per net) and every
TopMetal1 strap of the partitions where they cross. The staging FIFO SRAMs are reached by local Metal5 straps from
TopMetal1. The partition itself is fed only through its TopMetal1 straps.

The static IR-drop limit of 2.5 % per rail is shared between the levels, because a cell inside a partition sees
the drop of the top grid up to the partition's straps plus the drop inside the partition.

=========  ========  ==================  ===================================================================  ======
Level      Share     Measured worst      Feed model and load                                                  Run
=========  ========  ==================  ===================================================================  ======
dsc_part   1.5 %     VDD 0.026 %         ideal supply on every TopMetal1 pin shape (108 VDD, 111 VSS, each    19
           (18 mV)   (0.31 mV), VSS      strap held over its full length). 10.01 mW of the partition bench's
                     0.026 % (0.31 mV)   run test=read_rate part=3 at typ_1p20V_25C
dsc_top    1.0 %     VDD 0.145 %         ideal supply on every TopMetal2 pin shape (144 VDD, 147 VSS, each    19
           (12 mV)   (1.74 mV), VSS      strap held over its full length). 62.68 mW of the top bench's
                     0.071 % (0.86 mV)   workload run at typ_1p20V_25C, each partition counted with its
                                         10.01 mW
Both       2.5 %     VDD 0.171 %         sum of the two, since the drops add                                  19
=========  ========  ==================  ===================================================================  ======

The two shares take the whole 2.5 %, so the drop in the chip's grid up to the top's TopMetal2 straps is not
budgeted at this level. It must fit in what the measured figures leave. For a feed at both ends of every strap the
drop along the straps adds about 1.85 mV (0.15 %), estimated from 13.6 ohm per strap (TopMetal2 at 0.0145 ohm per
square) and run 19's 62.68 mW spread evenly over the 48 VDD and 49 VSS straps. The drop along a partition's
TopMetal1 between two TopMetal2 crossings is not counted at either level as run, and is far below 0.01 mV by the
same estimate.

Clocks
------

clk_core and clk_link are asynchronous. Every crossing runs through a two-stage synchronizer or a Gray-coded
pointer, bounded by an 8.0 ns maximum delay in the constraints. The constraints take 0.3 ns setup and 0.05 ns
hold uncertainty on both clocks, which must cover the jitter of the chip's clock sources.

The table gives the clock latency as each view or check reports it, in ns. The Liberty figures are the min and max
clock_tree_path of run 19's plain timing models (``dsc_part_*.plain.lib`` and the top's model before aging) at an
input transition of 0. They come from the flow's extraction at nominal RC and carry no derate. The aged hand-off
views scale the max by 1.06 at slow and the min by 0.97 at fast. On run 19's layout the partition's slow figures
equal its earliest and latest register arrivals without derates, against 1.085 and 1.426 ns with them. The top's
figures include the partitions' registers through the partition's own clock_tree_path, behind partition clock pins
reached at 1.245 to 1.251 ns in run 19 (slow, sign-off's extraction, without derates). The sign-off figure is the
mean arrival at the level's port registers, with the sign-off's extraction and the derates. The flat figures
come from the own check of flat timing with the sign-off's parasitics of both levels and the derates, where skew
is the spread of the late or of the early arrivals over every register of the block.

==========================================  =================  =================  =================  ==========
Figure                                      slow_1p08V_125C    typ_1p20V_25C      fast_1p32V_m40C    Run
==========================================  =================  =================  =================  ==========
dsc_part Liberty, clk_core min / max        1.142 / 1.282      0.735 / 0.828      0.494 / 0.560      19
dsc_part sign-off, clk_core mean            1.531              0.943              0.617              19
dsc_top Liberty, clk_core min / max         1.888 / 2.489      1.216 / 1.608      0.825 / 1.106      19
dsc_top Liberty, clk_link min / max         0.734 / 0.886      0.472 / 0.571      0.321 / 0.388      19
dsc_top sign-off, clk_core mean             2.244              1.428              0.978              19
dsc_top sign-off, clk_link mean             1.044              0.649              0.429              19
Flat, clk_core insertion / skew             2.961 / 0.693      1.854 / 0.457      1.305 / 0.347      19
Flat, clk_link insertion / skew             1.182 / 0.167      0.728 / 0.113      0.497 / 0.085      19
==========================================  =================  =================  =================  ==========

The limits are 5.1 ns insertion and 0.8 ns skew per clock through the hierarchy. The latest registers of the block
lie inside the partitions (2.961 ns at slow, flat, at a read register of a bank in ``u_part0``). The plain models
read lower because they carry neither the derates nor the sign-off's extraction, so the chip should balance its
clock tree against the flat figures. OpenSTA's ``report_clock_latency`` on the flat design gives 1.95 to 2.96 ns for
clk_core at slow because it mixes early and late derates, which is why the own check reports the spread of each
separately.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's port registers (the sign-off's rule), which is the
sign-off mean in the table above: at slow 2.244 ns for clk_core and 1.044 ns for clk_link after the clock pin
(run 19). A budget is the delay outside the block, so an input budget of 3.9 ns leaves 4.795 ns of the core period
inside. Each input is driven by sg13g2_buf_4 in the constraints, and the outputs carry the loads given.

==========================================  ========  =========================  =========================  ======
Ports                                       Clock     func, outside max / min    shift (40 ns clocks)       Load
==========================================  ========  =========================  =========================  ======
chan_data, chan_valid, chan_octet (in)      clk_core  3.9 / 0.0                  3.9 / 0.0
trig_data, trig_valid (in)                  clk_core  4.3 / 0.0                  4.3 / 0.0
trig_ready (out)                            clk_core  4.3 / 0.0                  4.3 / 0.0                  10 fF
cap_tready (in)                             clk_link  6.5 / 0.0                  6.5 / 0.0
cap_tdata, cap_tvalid, cap_tlast,           clk_link  6.5 / 0.0                  6.5 / 0.0                  20 fF
cap_tuser (out)
scan_in[28:0], scan_out[28:0]               clk_core  1.0 / 0.0, carry nothing   10.0 / 0.0                 10 fF
scan_in[29], scan_out[29]                   clk_link  1.0 / 0.0, carry nothing   10.0 / 0.0                 10 fF
rst_core_n, rst_link_n                      none      at most 8.0 ns to the      held at 1
                                                      synchronizers, no hold
scan_en, test_mode                          none      held at 0                  held at 1
==========================================  ========  =========================  =========================  ======

The port registers of the top stay within 0.154 ns (clk_core) and 0.098 ns (clk_link) of their mean at slow (run
19, sign-off), so the budgets hold for every port register.

The partition's own budgets, which only the top uses, keep 3.0 ns of each boundary path inside the partition and
leave 5.695 ns outside in functional mode and 37.0 ns in shift. Its scan pins leave 1.0 ns outside in functional
mode and 12.0 ns in shift.

Resets
------

rst_core_n and rst_link_n are active low, asserted asynchronously and released through synchronizers. The minimum
length of each, and the edges on which the logic leaves reset, are given in the specification (section "Reset
lengths"). What each port shows meanwhile is given in the Interface document (sections "Resets at the ports" and
"Resets during transfers").

==========  ==============  ==============================================================================
Reset       Minimum low     Condition
==========  ==============  ==============================================================================
rst_core_n  30 ns           both clocks running, because the partitions' reset and the link side's
                            clearing are synchronous
rst_link_n  30 ns           both clocks running
==========  ==============  ==============================================================================

At power-up both clocks are started, both resets are held low for at least their minimum length and then
released in either order. A trigger is accepted once trig_ready rises, and channel words are taken from the first
octet-0 word after the core side leaves reset. Either reset may later be asserted alone, and the other side keeps
running. While the chains shift, test_mode bypasses the reset synchronizers, so both resets must be held high
(the shift constraints hold them at 1).

Scan
----

The top has 30 chains, each of at most 1,000 flops and on one clock: chains 0 to 23 run through the partitions
(six each, chains 6p to 6p+5 in partition p), chains 24 to 28 hold the top's core-clock flops and chain 29 its
link-clock flops. The chains hold 663 to 749 flops, and a pattern shifted through every chain of the routed
netlists came out intact (run 19, 2,064 shift cycles at each level). In shift mode scan_en and test_mode are 1 and
every clock runs at 25 MHz, and test_mode opens the clock gates. The SRAMs' BIST inputs are tied inactive.

Long-life grade on another installation
---------------------------------------

The grade script reads the kit's Liberty files and writes one SDC file that applies the long-life derates of the
corner named in ``SIGNOFF_CORNER`` and the transition and fanout limits. It runs in plain Tcl 8.6 and needs nothing
else. On another installation it is run against that installation's kit:

.. code-block:: text

   tclsh grade.tcl -kit $PDK_ROOT/ihp-sg13g2 grade.sdc

``-kit`` names the folder that holds ``libs.ref`` (the default is ``$PDK_ROOT/ihp-sg13g2``). The script reads the
standard cells of slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C and both SRAMs at the same corners, with the
SRAMs' fast_1p32V_m55C view standing in at the fast corner because the kit gives them no -40 C view. It prints one
line per corner with the derates and the tightest pin limit, and exits with:

====  ============================================================================================
Exit  Meaning
====  ============================================================================================
0     ``grade.sdc`` written
1     refused: a value would loosen the kit (a derate on the wrong side of 1, or a transition limit
      above a library's default_max_transition)
2     usage
3     a library is missing or unreadable, or gives no default_max_transition, default_max_fanout
      or time unit of 1 ns
====  ============================================================================================

Values may only be tightened (``-late``, ``-early``, ``-aging``, ``-fast_early``, ``-data_slew``, ``-clock_slew``,
``-fanout``), and ``-extra_lib CORNER=FILE`` adds a chip library, such as pads, to the limits checked at that
corner. The block's own Liberty views give no default_max_transition and stop the script with exit 3 there, so they
are left out. They need not be given, since their limits come from the kit's cells inside them.

In the project, ``make grade`` writes ``constraints/grade.sdc`` again and fails when it differs from the committed
file, and ``make test-grade`` checks that a looser value and a tighter kit limit are refused. The script was run on
the build machine's kit and on a second set of the kit's Liberty files (the copies in the flow's platform folder,
whose contents differ from the kit's), and both wrote a file identical to the committed ``grade.sdc``.

A session that sources ``grade.sdc`` must set ``SIGNOFF_CORNER`` to one of the three corner names first, or the
file stops with an error rather than leave the derates out.

Known limitations and open items
--------------------------------

Both levels give SIGNOFF PASS on the layouts of run 19, also in the sign-off's release mode (run 20), every check
of the project's own passes on them, and ``signoff/pending`` is empty. A clean checkout of release 2.0 rebuilt both
GDS files byte for byte and passed ``make signoff`` and ``make handoff`` (run 20). Every clock trunk net
meets the Metal4 and Metal5 double-width rule at both levels (433 in the partition and 356 at the top, run 19), and
the hand-off reports list each one. The partition's one narrow piece, 0.02 um of Metal4 beside a via, lies inside
the drawn rectangle of its wide trunk and is listed apart. The items below are what the sign-off leaves unchecked
or what an integrator must allow for.

======================================  =========================================================================
Item                                    State
======================================  =========================================================================
Top DRC                                 the top's sign-off runs the kit's main rules only, because the extra
                                        rules are left out above 10,000 cells. Each partition ran the whole
                                        deck. The extra rules over release 1.0's whole top GDS find nothing
                                        (run 13), nor over release 2.0's (run 20). Density was not
                                        checked at either level, and the GDS holds filler cells but no metal
                                        fill.
Antennas across the partition boundary  the sign-off judges them at the top from the partition's abstract, which
                                        carries each pin's gate and diode areas, and finds none. The stricter
                                        antenna deck (``make antenna-strict``) over the merged top of run 19
                                        finds no partition input at 100 or more in any copy. The worst is
                                        cw_bank[1] at 96.5 in every copy, up to Metal2. Release 1.0 had 203.8
                                        (cw_data[56]) and release 1.1 147.7 (tc_data[40]).
Top wire over the partitions            none in release 2.0: the partition's abstract blocks Metal1 to Metal5,
                                        and ``make own-top-wire`` finds no top wire or via inside an outline
                                        (run 19). Releases 1.0 and 1.1 have 36.0 mm there, in the gaps of their
                                        abstract.
Chip wire over the top                  the top's abstract blocks Metal1 to Metal5 over the partitions but only
                                        the top's own shapes in the spine and the channels (section Top outline
                                        and pins), so the chip must block those layers over the die itself.
First read of a segment                 the issue cycle is specified (Interface document, section "Parking
                                        entries and reads") and checked by the partition bench's run
                                        test=guard_start, an extra bench that run 19's partition sign-off ran.
                                        A release-mode sign-off leaves extra benches out, and there mutant
                                        dsc_sequencer.v:280 survives (run 13).
Equivalence                             each level's final routed netlist, spare cells included, is proved
                                        equal to its RTL with scan off (``make equiv-final``, run 19), which
                                        covers the partition points that the sign-off's RTL check leaves to
                                        random runs (122 in release 1.0, run 15). The surviving mutants
                                        dsc_sequencer.v:400 (start_sent, 349 in release 1.1) and dsc_part.v:34
                                        are proved to change no output (``make equiv-mutants``, run 19, design
                                        review P2 and P3). Release 1.1's partition was proved against its
                                        patched RTL (run 17).
Long output stall                       release 1.0 only: with rd_ready withheld and every read credit used for
                                        2^23 time steps (1.34 s) or more, a parked window's age wraps and the
                                        window is not closed when credits return (design review C7), so the
                                        parent must not stall release 1.0's capture output that long. Release
                                        1.1 skips waiting entries during the stall and passes the bench run
                                        long_stall (run 17).
Stream of windows with nothing to read  releases 1.0 and 1.1: while windows with nothing left to read arrive at
                                        least as fast as their closing headers leave, a waiting window is never
                                        picked, and such a stream must not last 1.34 s or more (design review
                                        C8). Release 2.0 bounds a waiting window's age at 504 + N_PARK/2 time
                                        steps and passes the bench run done_stream (run 19).
Segment after a segment end             every release: the next segment can go to a younger window of another
                                        bank, so a passed window can lose the words that reach the guard while
                                        that one segment is open (Interface document, section "Resource
                                        conflicts", design review C9 and D1). Under the top's round robin, with
                                        the capture output at 85 % or toggling, releases up to 2.0 can pass such
                                        a window over a second time and lose more (28 words where 17 reached the
                                        guard, top bench run round_robin_wait, run 20). The RTL of runs 21 to
                                        23 keeps the passed window's place until it starts, and the run passes.
Liberty views                           the aged views of run 19's models pass the hand-off's Liberty derate
                                        check at every corner of both levels. Their checks are aged against the
                                        largest clock insertion, which over-tightens a check by up to 0.06 times
                                        the clock's insertion spread at slow (about 8 ps for the partition and
                                        36 ps for the top's clk_core). No parent has yet timed the block from
                                        them.
Power and IR load                       at typ_1p20V_25C from bench activity without glitches, the partition with
                                        its own bench's run rather than the top's workload. The IR drop is
                                        measured with every supply pin of a level fed, so it leaves out the drop
                                        in the chip's own grid (section Supply hook-up).
Partition size                          26,577 cells in release 2.0 (24,887 in release 1.0) against the
                                        estimate of 18,000, 48 % over (specification, section "Size and scan"),
                                        in release 1.0's outline at a routed utilization of 53.5 %
Delay recurrence                        a third-order fit of the inverse-square law per partition, whose error grows
                                        with the dispersion measure. The margins must cover it (specification,
                                        section "Delay recurrence accuracy").
======================================  =========================================================================

The top's global route leaves 11 gcells at the two lower corners of the west staging macro, 15 tracks over in all
and 2 at the worst, and detailed routing ends with no violation (run 19).
