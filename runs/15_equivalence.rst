Equivalence of the final netlists and of two surviving mutants
==============================================================

Release 1.0's sign-off checks each final netlist against the RTL, but at the partition it leaves 122 of its 14,581
compare points to 64 random runs of 20,000 cycles. All of them are registers of the span unit: the partial products
of the two multipliers (``u_span.u_mult_min`` and ``u_span.u_mult_max``, 104 bits), ``span_start``, ``span_end``,
``span_empty`` and six shadow registers of the delay generator. At the top the sign-off decided every point. Before
run 15 the project proved only the synthesized netlists and the placed partition against the RTL.

Final netlists
--------------

``make equiv-final`` writes a netlist from each level's ``final/final.odb``, takes the scan outputs off it and off
the RTL reference, holds ``scan_en`` at 0 and proves the two equal from a reset of three cycles, with registers
free to be merged or moved. The top keeps ``dsc_part`` as a box, so it is compared at the partitions' pins, and has
no reset in its proof. Any point left undecided, or any exit code other than 0, fails the target.

The proof compares every output and every input pin of the SRAMs and partitions, so a span register that could
carry a value other than the RTL's to a port or macro pin would show up as a difference. That closes the part that
the sign-off leaves to simulation. The proof does not pair registers one to one, so a register whose value never
reaches an output is not judged. On the release 1.0 databases the whole target took 50 s with 4 threads:

========  =========  =======  =======================================================================
Level     Time (s)   Result   Compared
========  =========  =======  =======================================================================
dsc_part  38.5       proved   83 outputs, 1,136 SRAM pins; 93,017 fill cells dropped, 3 diodes left out
dsc_top   6.5        proved   68 outputs, 1,204 SRAM and partition pins; 50,727 fill cells dropped,
                              605 diodes left out
========  =========  =======  =======================================================================

The diodes are the router's antenna cells (``sg13g2_antennanp``), which only load a net. The checker leaves such a
cell out and counts it in its result, so the diodes that the ECO adds beside the partition's input cells do not
break the proof.

``make equiv-final-selftest`` reruns each proof on an altered copy of the netlist and passes only when the check
ends as the table says (90 s in all):

========  ==============================================  ======================================  ========
Level     Change to the final netlist                     Result                                  Time (s)
========  ==============================================  ======================================  ========
dsc_part  driver of ``tc_credit`` made an inverter        refused, difference at ``tc_credit``    37.1
dsc_top   driver of ``trig_ready`` made an inverter       refused, difference at ``trig_ready``   18.6
dsc_part  one more antenna diode, on a nand2 input        proved, 4 diodes left out                32.8
========  ==============================================  ======================================  ========

The first refusal test turned the partition's first nand2 into a nor2. The checker had found no difference after 30
minutes and was stopped, because a difference deep in the logic has to be reached from reset. The test now inverts
an output driver, which is refused in under a minute.

``make equiv-eco-final`` runs the same rules on ``dsc_part_eco`` and ``dsc_top_eco`` against the patched RTL copy
in ``eco/src/rtl``. The ECO databases did not exist yet, so it was tried on a copy of the release partition
database with one diode added on ``cw_data[5]``, the release top database and an unpatched RTL copy. Both proved
(36.9 s and 7.5 s), the partition with 4 diodes left out.

Surviving mutants
-----------------

The sign-off's mutant check lists two survivors. ``make equiv-mutants`` writes a mutated copy of the released file
into the build folder, synthesizes the partition from it as the flow does, proves that netlist equal to the mutated
RTL, and then proves it against the released RTL, from reset, with registers free and ``scan_en`` at 0. The first
proof shows that the netlist is the mutant, and the second that no output tells the mutant from the release.

====================================================================  ==============  ===============  =========
Mutant                                                                Against mutant  Against release  Time (s)
====================================================================  ==============  ===============  =========
``dsc_part.v:34``, ``u_part3.part[0]`` stuck at 1                     proved          proved           8.3, 8.3
``dsc_sequencer.v:349``, ``start_sent`` stuck at 0 in ``wb_first``    proved          undecided        8.6, 772
``dsc_part.v:34``, ``part[1]`` stuck at 0 (refusal test)              proved          refused          8.3, 36.6
====================================================================  ==============  ===============  =========

The top's survivor is proved on the partition with ``part_id`` held at 3 and every other input free. In the top,
``u_part3`` is the only instance that carries the mutation, its ``part_id`` is tied to 3 and, in the functional
mode, its other inputs can take no value that the partition proof leaves out. The proof starts from any register
state followed by three reset cycles, which covers whatever ``u_part3`` did before its reset input fell. Its
``rst_n`` follows the synchronized core reset through three flops, so a core reset of the specification's minimum
length (30 ns, over three core cycles) holds it low longer than the proof's three cycles. The mutation sets bit 0
of the register that holds ``part_id``. With ``part_id`` at 3 that bit is 1 from the first clock edge on, so the
two designs agree after reset.

The sequencer's survivor is not proved. Pairing registers by name, the checker narrows the difference to the data
input of ``u_seq.wb_first`` but finds no relation between the registers that rules it out, and stops when the
budget of 900 s is spent (no answer, which fails the target). Two runs ended alike. The mutant changes ``wb_first``
only when a segment starts with reads and a plan of zero words (``sa_plan`` of 0 with ``start_reads``). A plan of
one word always ends the span, because a span that does not fit is planned at 64 words. A plan of zero words needs
a parked entry whose next word equals its end while it is neither flushed nor past its limit. An assertion that
this never happens would settle it, added by an ECO patch to the partition's assertions and checked by every bench
run, with a property proof by induction to turn the survivor into a proven equivalent mutant. A directed test that
parks an empty window would catch the mutant if such an entry can occur.

``make equiv-mutants-selftest`` runs the same flow on ``part[1]`` stuck at 0, which gives partition 3 the number 1.
The netlist proves against its own mutated RTL, and the check against the release finds a difference at
``rd_data[47]``, where the read header carries the partition number.

Not covered
-----------

Scan mode (``scan_en`` at 1) and the scan outputs are left out of every proof. They are covered by the scan shift
simulation. At the top, glitches on clocks and resets and the clock-domain crossings are not looked for, and are
left to the sign-off's crossing check. An x of the RTL, from a read past the end of an array, may match any value.
The ECO targets have not run on the ECO's own databases.
