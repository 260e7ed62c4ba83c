Release 1.1: antenna diodes on partition inputs by ECO
======================================================

Release 1.1 is an ECO on release 1.0's routed databases (commit 29026c6). The release 1.0 RTL and layout scripts
are unchanged, so ``make signoff`` still builds release 1.0 first, byte for byte (partition GDS bfcf5775, rebuilt in
this run after the synthesis stamp changed). The ECO stage ``flow/eco/dsc_part.tcl`` then works on the routed
partition, and the top keeps its routed database whole and merges the new partition into its GDS. Each level has
its own sign-off configuration (``signoff/dsc_part_eco.toml``, ``signoff/dsc_top_eco.toml``) with the same
locked limits, a frozen table that starts from release 1.0's DEF, and the ECO's own bounds.

Cause
-----

The stricter antenna deck over release 1.0's top (run 13) marked the input cell of two partition copies at a
ratio of 203.8 and 203.0 against 200. The cell is ``input9338``, the delay cell of ``cw_data[56]``; run 13's record
named ``cw_data[40]``, which is the neighbouring input, and the report of this run reads the cell from the marker's
place. Metal2 carries 195.9 of the ratio, on the partition's own run of about 100 um from the south-edge pin to the
cell. The deck counts no diode for the gate at any step (``has_diode 0``), so the partition's Metal2 run is
unprotected whatever the top adds. The same deck, with markers drawn from a ratio of 100, found 39 partition inputs of the four copies at
100 or more before the ECO (``scripts/antenna_inputs.py`` on run 13's GDS).

Fix
---

A diode (``sg13g2_antennanp``) is placed inside the partition beside the input cell, where the Metal2 run ends, so
that the partition protects its own gates whatever the top connects to its pins. A shorter Metal2 run would have
meant moving input cells and rerouting more nets. The diode takes the place of fill in the cell's row or within two
rows of it, and only the diode's net is routed again. The inputs are those without a diode whose cumulative ratio
below Metal4, in the partition alone, reaches 100 (half the limit) in the router's own antenna report of release
1.0 (``flow/eco/dsc_part.settings.tcl``). Two inputs over 200 on Metal4 in that report, ``cw_data[22]`` and
``cw_data[53]``, already had a diode from the flow's antenna repair and were left alone.

The first ECO took thirteen inputs. The top's sign-off then failed its routing check with two Metal4 spacing
markers between the partition ``u_part1`` and the top's net ``net4932``, which ends on the partition's
``cw_data[57]`` pin:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/Metal4: 2 in .../violations.txt: inst:u_part1 and net4932 at 2865.840 1606.688 um,
         inst:u_part1 and net4932 at 2866.080 1606.688 um

The new route of ``cw_data[40]`` reached its pin through a Metal4 via at the partition's edge (963.36, 0.42), and
the partition's abstract merged it with the obstruction beside the ``cw_data[57]`` pin, which grew from x = 971.42
to 963.26 um along the edge and so reached the top's wire to that pin. In the GDS no added shape lies within
spacing of a top wire (``make eco-overlap``), so only the abstract was wrong. ``cw_data[40]`` (122 in the
partition alone, 120 at the top) is therefore left out, and its wire stays as it was. The second ECO takes the
other twelve inputs, and its abstract is release 1.0's along that edge.

.. code-block:: text

   eco: eco_diode_0 on cw_data[56] beside input9338 at (967.68 98.28)
   eco: eco_diode_11 on scan_in[1] beside input9357 at (988.80 102.06)
   eco: 12 diodes placed

The detailed router moved one other net, ``net9432``, to clear a spacing conflict at a new diode pin, so the frozen
table lists thirteen nets.

Results
-------

Partition sign-off of ``signoff/dsc_part_eco.toml`` (second ECO) against run 12's sign-off of release 1.0. Slack is
the worst over the corners of each mode. The antenna rows come from ``make antenna-strict`` over each top GDS.

=======================================  ======================  ======================
Figure                                   Release 1.0 (run 12)    Release 1.1 (run 16)
=======================================  ======================  ======================
cells added, removed, resized, moved     (start)                 0, 0, 0, 0
diodes added, each in place of fill      (start)                 12
nets rerouted                            (start)                 13
setup, func and shift (slow)             +0.346, +1.132 ns       +0.346, +1.132 ns
hold, func and shift (fast)              +0.070, +0.070 ns       +0.070, +0.070 ns
hold at slow                             +0.264 ns               +0.264 ns
placed cells                             36,787                  36,799
cell area                                578,378 um2             578,443 um2
wire                                     1,820,984 um            1,821,001 um
vias                                     244,131                 244,149
power (typ, bench activity)              8.808 mW                8.808 mW
worst ratio at a partition input         203.8                   147.7
partition inputs at 100 or more          39 in the 4 copies      9 in the 4 copies
=======================================  ======================  ======================

The worst input before the ECO is ``cw_data[56]``. After it, ``tc_data[40]`` is the worst (147.7 in one copy, up to
Metal4), as it was before, and the other inputs at 100 or more are ``cw_data[17]`` (125.2 in every copy) and
``cw_data[40]`` (120.0, left out). ``cw_data[17]``'s diode was joined through Metal3 by the router, so the Metal2
run to the cell still has no diode at the Metal2 step. It is under the limit and is listed as a weakness.

.. code-block:: text

   ANTENNA INPUTS PASS: no marker at or over the limit of 200; worst partition input 147.7

The partition's sign-off passed every check, with the figures recorded for the first time (``--record``):

.. code-block:: text

   PASS  frozen       16 of 16 items passed
           note: base_layers: frozen.except allows 50 changes
           note: layer/Metal2: frozen.except allows 13 changes
   PASS  goals        6 of 6 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13
   SIGNOFF PASS dsc_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record

With the three new extra benches the control mutants reach 100 % (95 % in run 12). dsc_sequencer.v:349 is still
the one survivor of the partition (run 15).

Top and boundary
----------------

The top's sign-off of ``signoff/dsc_top_eco.toml`` passed every check (31) on release 1.0's routed top with the new
partition views and GDS. Its timing is that of run 12 to the picosecond: setup +1.385 ns (func) and +4.432 ns
(shift) at slow, hold +0.077 ns at fast and +0.315 ns at slow, and power 57.463 mW against 57.462 mW. Its frozen
table compares the top's netlist, ports and clock tree with release 1.0's routed netlist, because the sign-off
refuses a start equal to the final DEF, which is a copy of release 1.0's:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS dsc_top_eco: 31 passed; not applicable: rebuilt, faults, record

The sign-off's DRC and LVS of the top take the partition as a black box that passed at its own level, and its
routing check reads the partition's abstract, so they judge the top's wires against the new abstract only. About
16 mm of the top's wire runs in the gaps of that abstract (run 12), so the ECO's added shapes were checked against
the top's wires in the GDS as well: ``make eco-overlap`` finds the shapes that the partition's GDS gained (55 in the
first ECO), places them in each of the four copies, and looks for a top wire within spacing that is not on the
same pin. None was found in either ECO. Its refusal test lays a top wire over one added Metal3 shape and is
refused.

The kit's DRC deck (``run_drc.py``, main rules, with the FEOL tables, density and the extra rules left out, three
processes) ran over the merged top GDS of the second ECO in 2,393 s. Its only markers are the 16,384
``metal1_pin_Offgrid`` vertices inside the kit's 512x64 SRAM macros that run 13 found on release 1.0:

.. code-block:: text

   Violated rules are : {'metal1_pin_Offgrid'}
   final_dsc_top_full.lyrdb: metal1_pin_Offgrid 16384

Flat timing at typical
----------------------

Flat timing now runs at typ_1p20V_25C as well. On release 1.0's layouts (run 12's sign-off extraction), before the
ECO:

.. code-block:: text

   FLAT TIMING PASS at typ: clk_core skew 0.406 insertion 2.045 ns over 21431 pins, 17832 in the partitions;
   clk_link skew 0.115 insertion 0.774 ns over 665 pins, 0 in the partitions; setup 2.153 hold 0.187 ns

Release mode and continuous integration
---------------------------------------

After the figures were recorded, each ECO configuration ran again in the sign-off's release mode, which compares
the run with the record and leaves the kit's extra rules out above 10,000 cells:

.. code-block:: text

   SIGNOFF PASS dsc_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   SIGNOFF PASS dsc_top_eco: 32 passed; not applicable: rebuilt, faults
   PASS  record       16 of 16 items passed

``.ci/run`` in a clean clone of 990f956 with an empty ``HOME`` ran the bench, coverage and mutants on release 1.1's
patched copy: ``ci: 12 passed, 0 failed`` in 43 minutes, beside the release-mode runs. Later commits change records
and documents only.

``make own-checks-eco`` passed on the ECO's layouts and sign-off extraction: clock trunks (423 and 365 nets on the
rule), clock-path slew, TopMetal2 spacing, channels, SRAM paths, and flat timing at slow, typ and fast with the
figures of release 1.0. ``make sim-scan-eco`` shifted every chain of both ECO netlists. ``make handoff`` then wrote
release 1.1's views in the working build at b51a55f, and its manifest begins:

.. code-block:: text

   Hand-off views of release 1.1, the ECO of release 1.0 (commit 29026c6) that adds antenna diodes on partition inputs.
   Built from commit b51a55f2b403da2903547b905cd3b314d9890654, from a clean working tree.

A clean clone of b51a55f with an empty build folder rebuilt the layouts of both releases
(``make layout-dsc_part layout-dsc_top layout-dsc_part_eco layout-dsc_top_eco``, eight threads, 8 minutes), and
every GDS came out byte for byte that of the working build:

==========  ============================  ============================
Level       Release 1.0                   Release 1.1
==========  ============================  ============================
dsc_part    ``bfcf5775a3df0d22...``       ``4b5dcbb07c7bd030...``
dsc_top     ``18edd07c8439dcf0...``       ``2aa4bf24e912b0a6...``
==========  ============================  ============================

Not checked
-----------

The stricter antenna deck and the overlap check are the project's own and run outside the sign-off. The kit's
extra DRC rules and its FEOL tables were not run again over the whole top. The partition's own sign-off ran the
whole deck, extra rules included, on the new partition (the run with ``--record``). A clean checkout's ``make signoff`` and ``make handoff`` were
not run for release 1.1, which is not cut while the long-stall run fails (run 14). The sign-off runs, own checks
and hand-off above ran in the working build, whose layouts the clean clone reproduced. The diode of ``cw_data[17]`` leaves its Metal2 run without
protection at the Metal2 step (125.2, under the limit).
