Release 1.1: the long-stall fix by functional ECO
================================================

Run 14's bench run long_stall (protocol counterexample case 1) fails on release 1.0's RTL: an overrun entry that is
picked while no segment is open and the output buffer is full is never skipped, so its age wraps (design review
C7). Run 14 found two RTL changes that pass every bench run in simulation. This run puts them into the routed
partition of release 1.1 as a functional ECO, so that ``make signoff`` still builds release 1.0 byte for byte and
the fix is a scripted stage on the routed database.

RTL change
----------

The changes are patches in ``eco/`` that ``make eco-src`` applies to a copy of the RTL:

- ``dsc_sequencer_skip.patch``: every picked overrun entry that does not start is skipped
  (``skip_only = sa_valid & sa_over & ~start & ~seg_done & ~close & ~close_now``), so a full output buffer no
  longer holds the skip off.
- ``dsc_grant_room.patch``: a done entry is a candidate of its bank's grant only while the output buffer has room
  for one word (``room_one``, routed from the output buffer to the four bank grants through the parking store),
  so that it no longer wins every grant while the buffer is full.

The Interface document states both rules for release 1.1 (section "Parking entries and reads"), with release 1.0's
difference. The reference model needs no change, because it predicts no lost count from timing. Both protocol
models now hold the two rules and pass, and with either rule switched back each ends with "entry waited until its
age wrapped" (Protocol models, sections "Findings" and "Results of the last run").

Cone patch
----------

No tool here computes a functional patch, so the stage follows the usual method. The patched RTL is synthesized
with the release's script (``build/dsc_part_eco/synth``, 24,917 cells against release 1.0's 24,891), and
``scripts/eco_cones.py`` compares that netlist with the routed database. Both are simulated on the same 32,768
random values of their inputs and register outputs, registers paired by name, in chunks of differing density.
A register, clock gate enable or SRAM pin whose next value differs is a changed point, and its fan-in in the new
netlist is copied back to the first nets whose values some net of the database already has (or its complement,
through a new inverter). Every pair of nets taken as equal is simulated again on three fresh sets of values. The
gates of the database that then drive nothing are removed.

Random simulation can take a rare difference for equality, so each round writes the patched database and the new
netlist and proves them register by register with the equivalence checker, on one thread so that the patch
repeats exactly. A counterexample goes back into the simulation as extra values, until the proof passes:

.. code-block:: text

   eco_cones: 190 of 10181 points changed
   eco_cones: 764 gates copied, 34 inverters, 190 pins rewired, 800 cells removed
   NOT-EQUIVALENT (mode strict)
     first difference: u_seq.wb_next[10]$_DFFE_PP_:data in frame 1, differs-under-names
   eco_cones: 762 gates copied, 37 inverters, 190 pins rewired, 783 cells removed
   EQUIVALENT (mode strict)

The first round paired a net of the write-back pointer's carry with a net that differs only when the low ten bits
of ``sa_next`` are all set and a read started. The 190 changed registers are the four bank grants' pointers,
one-hot selects, flush and valid flags and the entries' busy flags (136), and the sequencer's pick, kill, stage and
write-back registers (54). No register is added, so the scan chains are unchanged.

Layout
------

The stage ``flow/eco/dsc_part_logic.tcl`` starts from the antenna ECO's database (run 16), removes fill, applies
the patch, and places each new cell at the mean place of the drivers of its inputs and the loads of its outputs
(nets of more than twelve pins left out). The cells that stay are locked from then on, so only new cells are
legalized. The new cones are then sized, buffered and hold-repaired in two rounds, on placement estimates and on
global routes, with every cell that stays and every net that joins no new cell held as they are, and outputs
left out of the repair. Only the touched nets are routed again.

The first layout repaired with the flow's 0.2 ns margin and read +0.06 ns at the changed registers in the stage's
own report, but the sign-off found -0.232 ns on ``u_park.g_bank[0].u_grant.grant_next[1]``. The path runs from an
entry's pointer through the 24-bit age subtraction (4.4 ns, cells that stay) into the new one-hot select, which
drives 24 pointer muxes through an ``sg13g2_inv_1`` with 73 fF at 0.46 ns and an ``sg13g2_a221oi_1`` at a slew of
0.62 ns. The stage's estimate and OpenROAD's extraction read this path 0.32 ns better than the sign-off's, which
takes the extraction's maximum RC at 1.12 times nominal. The stage now repairs to a 0.45 ns margin in both
rounds, and the sign-off passes.

The patch and the stage repeat exactly. Two runs of the cone patch gave the same patch and counterexamples, and
the stage gave the same DEF at 4 and at 8 threads (``8_logic.def`` 1e63c293 by MD5). Release 1.1's GDS files are
3b451778 (partition) and 93a5baff (top) by SHA-256, and a clean clone of 9daeda4 with an empty build folder
rebuilt both byte for byte with ``make eco-layout`` in 5 minutes at the default thread count.

.. image:: ../doc/images/dsc_part_eco.png
   :width: 480

The partition after the ECO (``make images-eco``), with the cells that the fix added in green. They lie in the
bank grants' and the sequencer's area, where the removed gates were.

Results
-------

Partition sign-off of ``signoff/dsc_part_eco.toml`` (recorded with ``--record``) against run 12's sign-off of
release 1.0 and run 16's of the antenna ECO alone. Slack is the worst over the corners of each mode.

=======================================  ===================  ===================  ===================
Figure                                   Release 1.0 (12)     Antenna ECO (16)     Release 1.1 (17)
=======================================  ===================  ===================  ===================
cells added, removed                     (start)              12 diodes, 0         1,098 and 12 diodes,
                                                                                   783
cells resized, moved                     (start)              0, 0                 0, 0
nets rerouted                            (start)              13                   3,066
setup, func and shift (slow)             +0.346, +1.132 ns    +0.346, +1.132 ns    +0.286, +1.137 ns
hold, func and shift (fast)              +0.070, +0.070 ns    +0.070, +0.070 ns    +0.073, +0.073 ns
hold at slow                             +0.264 ns            +0.264 ns            +0.265 ns
cells at synthesis                       24,887               24,887               24,913
placed cells                             36,787               36,799               37,114
cell area                                578,378 um2          578,443 um2          580,916 um2
wire                                     1,820,984 um         1,821,001 um         1,890,910 um
vias                                     244,131              244,149              250,620
power (typ, bench activity)              8.808 mW             8.808 mW             8.821 mW
worst ratio at a partition input         203.8                147.7                147.7
=======================================  ===================  ===================  ===================

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 436 s
           note: placement: frozen.except allows 783 changes
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dsc_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen table keeps the ports, clock tree, placement, pins, pin order and outline of release 1.0. Its only
exceptions are the removed gates, named by the synthesized names of the sequencer, bank grants and parking store
and the flow's buffer prefixes, and the goals bound the counts: 1,110 cells added, 783 removed, none moved or
resized. The wire grows by 70 mm (3.8 %) over the 3,066 nets routed again, which include the 474 buffers and hold cells
that the repair put on the new cones. The sign-off's equivalence check proves the final netlist against the patched
synthesis, and ``make equiv-eco-final`` proves it against the patched RTL from reset:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

The stricter antenna deck over the new top GDS (``make antenna-strict``, 34 minutes) finds the same worst inputs as
run 16, with ``tc_data[40]`` at 147.7, and ``make eco-overlap`` finds no added shape of the partition within spacing
of a top wire. Scan shift through all 6 partition chains and all 30 top chains of the routed netlists passes
(``make sim-scan-eco``).

The top's sign-off of ``signoff/dsc_top_eco.toml`` (``--record``) passes every check (31) with the new partition
views and GDS. Setup is +1.385 ns and hold +0.077 ns as in run 12, and power 57.513 mW (57.463 mW in run 16), with
each partition at 8.821 mW. Its LVS and DRC take the partition as the black box that passed at its own level.

The project's own checks on the ECO's layouts (``make own-checks-eco``) pass. The clock trunks are as in run 16
(423 and 365 nets on the rule), and flat timing of the top with the four partitions' netlists and extractions
gives:

.. code-block:: text

   FLAT TIMING PASS at slow: clk_core skew 0.614 insertion 3.311 ns over 21431 pins, 17832 in the partitions; clk_link skew 0.184 insertion 1.287 ns over 665 pins, 0 in the partitions; setup 0.285 hold 0.265 ns
   FLAT TIMING PASS at typ: clk_core skew 0.406 insertion 2.045 ns over 21431 pins, 17832 in the partitions; clk_link skew 0.115 insertion 0.774 ns over 665 pins, 0 in the partitions; setup 2.153 hold 0.187 ns
   FLAT TIMING PASS at fast: clk_core skew 0.311 insertion 1.426 ns over 21431 pins, 17832 in the partitions; clk_link skew 0.086 insertion 0.519 ns over 665 pins, 0 in the partitions; setup 2.482 hold 0.073 ns

In the sign-off's release mode the partition's ECO passes too (31 checks, record 18 of 18, 29 minutes):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsc_part_eco: 31 passed; not applicable: rebuilt, levels, faults

The top's ECO passes in release mode as well (32 checks, record 16 of 16, 16 minutes), with the survivor
``dsc_sequencer.v:284`` still listed among the control mutants:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dsc_top_eco: 32 passed; not applicable: rebuilt, faults

The kit's DRC deck (``run_drc.py``, main rules, with the FEOL tables, density and the extra rules left out, three
processes) ran over the merged top GDS of release 1.1 in 2,749 s. As in run 16, its only markers are the 16,384
``metal1_pin_Offgrid`` vertices inside the kit's 512x64 SRAM macros:

.. code-block:: text

   Violated rules are : {'metal1_pin_Offgrid'}
   final_dsc_top_full.lyrdb: metal1_pin_Offgrid 16384

``make handoff`` writes release 1.1's views, and the manifest names the long-stall fix. The test command
(``.ci/run`` on a clean clone of cfe35ff with an empty home folder) passed 12 of 12 checks in 40 minutes.

Simulation
----------

``make sim-long-stall`` passes on the patched RTL in 865 s:

.. code-block:: text

   long stall: credits return at cycle 134242477, step 8390154
   long_stall: 13 commands, 9 headers, 13 data words in 134242561 cycles
   BENCH PASS

The partition's sign-off runs its 12 bench runs and 5 extra runs (15 of 15 bench items pass) with coverage of
99.4 % of lines and 98.7 % of branches, as for release 1.0. Of its mutants 96.7 % are caught, with
``dsc_sequencer.v:349`` the one survivor, and the control mutants 100 %. The new run closing_order (protocol case
11) fills the output buffer, waits until no segment is open and parks a trigger whose spans pass the guard during a
stall of 2,000 steps. Once credits return the four windows must close in bank order. It passes on release 1.1's
RTL and fails on release 1.0's skip rule, on ``room`` tied to 1, and on the top's survivor of the new skip term:

.. code-block:: text

   closing order: banks 0 to 3 closed in cycles 42413, 42418, 42422 and 42426
   window 5 (tag 1 bank 1 span 76..117) closed in cycle 42348, not after window 4 (tag 1 bank 0 span 116..173) in cycle 42356

The top's mutant check draws ``dsc_sequencer.v:284`` (``start`` stuck at 1 in ``skip_only``), which survives the
top's own bench and is caught by closing_order as an extra bench of the top's configuration:

.. code-block:: text

   note: survivor 93 (control): .../eco/src/rtl/part/dsc_sequencer.v:284: u_part0.u_seq.start stuck at 1 in '~start'
   note: control: 95.0% by the design's own bench alone, which is what binds at a release

Mutant dsc_sequencer.v:349
--------------------------

The mutant changes ``wb_first`` only in a cycle with a stage write-back, a started read and the first flag. That
needs a segment that starts with reads on a plan of no words, which by reasoning from the RTL no parked entry
reaches, so no bench run can catch it. The equivalence proof of the partition was undecided again with test_mode
held at 0 as well (724 s, 900 s budget, 4 threads), so property proofs with SymbiYosys take its place (``formal/``,
``make equiv-mutants``), on the released and on the patched RTL:

- The span unit, with every input and both products free, gives only spans of 1 to 2^23 - 1 steps. It passes in
  about 1 s, and a copy without its empty test fails.
- The parking store and the sequencer, with every other input free and the span bound assumed, never reach the
  mutant's cycle. The induction over all 379 assertions (the target and its helper invariants) was undecided after
  39 minutes, and so were z3 (400 s) and abc pdr (202 of 380 properties after 16 minutes). Split into one run per
  assertion, each helper run assumes every other assertion in the cycle before, and the target assumes the helpers
  in its own cycle. Together the runs are one inductive invariant, with the base case checked in each. Each run
  takes a few seconds, and all 379 pass on both RTLs (5 minutes 46 s with the equivalence proof of dsc_part.v:34,
  6 runs at once).

A plain one-cycle delay on the assumptions proved a false toy property, because the checker's preparation moves
such an assumption back into the goal's cycle. Each delayed assumption therefore gets a skip gate, with which the
false toy fails and a true one passes. The refusal test ``start-sent-selftest`` needs the span proof to fail on a
span copy without its empty test, and the unit proof to fail when the span bound admits spans of no steps, where
exactly the 16 entry-length assertions fail. ``make equiv-mutants-selftest`` passes (2 minutes 23 s for the
start_sent part, after its span log was read from the project folder). ``signoff/pending`` is empty.

.. code-block:: text

   start_sent on the released RTL: 379 assertions proved
   start_sent on the patched RTL: 379 assertions proved

Protocol models
---------------

With the two rules in both models, ``make model`` passes in 6 minutes on 4 threads, and either rule switched back
ends with "entry waited until its age wrapped". The models also find that a done entry, which still ranks above
every entry with words while the output buffer has room, can hold off a waiting entry for good if windows with
nothing left to read keep arriving as fast as their closing headers leave (39 cycles, 30,210,921 states). The
Interface document states it as a limit of both releases (design review C8, protocol case 12, no bench run).

Not run or still open
---------------------

- A clean checkout's whole ``make signoff`` and ``make handoff`` with this ECO, which takes over three hours.
- The kit's extra DRC rules over the merged top GDS of release 1.1. The main BEOL rules were run (above), and the
  sign-off's DRC of the partition (all rules) and of the top (black box) pass.
- Protocol case 12 has no run.
- The toy designs that showed the skip gate's need are not in the repository.
- The top's own bench leaves the survivor dsc_sequencer.v:284, which only the extra bench closing_order catches.
