Trunk repair, hold margin and top trials
========================================

Run 10 left 8 of 423 partition and 13 of 350 top trunk nets off the rule, 6,242 hold cells in the top and 113
congested gcells round the staging FIFO SRAMs. This run rebuilt the partition and tried three versions of the top
(the first two on the merge fix of review finding P1, all from the partition of this run).

Clock trunks
------------

Nineteen of the nets that failed had no wire beyond the 2.5 um pin reach: a clock gate driving the buffer in the
next row, or one buffer of a partition's clock delay chain driving the next. The rule governs trunk wire, so the
report now defines pin access (a piece whose two ends lie within 2.5 um of a pin of its net), lists the nets made of
pin access only in a table of their own with their lengths, and gives the longest pin access piece. It still fails
a trunk moved to Metal2 (its self-test).

The other pieces were narrow wire away from pins. In the partition, the router narrowed ``clknet_0_u_park__00002_``
to 0.20 um over 0.55 um at a wrong-way Metal5 jog, where the wide wire would have come within 0.42 um of the
Metal5 pad of a supply via stack (``VDD`` at 608.155 um, 313.74 um). At the top, ``clknet_1_0_0_clk_link`` was
narrowed over 3.65 um beside a signal net's Metal5 jog. Routing the trunks first (the router's own setting, in
``tools/route_settings.tcl``) cleared the top's piece but not the partition's. A scripted stage,
``flow/lib/trunk_repair.tcl``, now finds every narrow trunk piece on Metal4 and Metal5 away from pins, covers it
with a temporary obstruction, routes the net again and removes the obstruction before the database is written:

.. code-block:: text

   trunk repair: round 1, 3 narrow pieces
   trunk repair: clknet_0_u_park__00002_, Metal5 (607.68 312.915) to (607.68 313.32)
   trunk repair: round 2, 0 narrow pieces
   CLOCK TRUNKS PASS: 423 trunk nets, 99764.85 um on Metal4 and Metal5 at double width and spacing, 7 nets of
   pin access only, longest pin access piece 7.68 um, 2.31 um off the rule's layers or width

At the top a trunk then dipped into the free edge strip of a partition's abstract, 7 um inside its pin edge, and was
narrowed for 0.2 um at a via there, moving two tracks each round. A narrow piece over a hardened block now closes
both trunk layers over that block but for its pin edge, and the obstructions of earlier rounds stay until the
stage ends. The top then passed in one round.

Top trials
----------

===============================  ==============  ==============  ==============  ==============
Figure                           run 10          trial A         trial B         trial C
===============================  ==============  ==============  ==============  ==============
hold margin (ns)                 0.15            0.05            0.05            0.05
write clock buffer               leaf level      two levels up   two levels up   leaf level
macro gap at channel mouth (um)  12              12              40              12
hold cells                       6,242           1,818           1,485           1,345
hold cells on write inputs       132             178             136             127
congested gcells (tracks over)   113 (189)       78 (98)         182 (254)       11 (11)
top trunk nets off the rule      13              0               0               0
flow setup / hold (ns)           +1.49 / +0.13   +0.87 / +0.03   +1.25 / +0.09   +1.33 / +0.02
===============================  ==============  ==============  ==============  ==============

The hold margin was 0.15 ns since run 04, where 0.1 ns left a staging FIFO input 13 ps short in sign-off. That miss
came from the router's own extraction, which the routed repair has not used since run 07: on run 10 the flow and
sign-off gave the same worst hold, +0.167 ns at fast. Of run 10's hold cells, 5,422 sat on scan data inputs, 381
on other top registers, 158 on staging SRAM inputs and 64 behind partition outputs. With the SDC's 50 ps hold
uncertainty in force during repair, the margin now covers only the spread of the placed and routed estimates, and
is 0.05 ns.

The staging FIFO's write port asks 0.31 ns of hold at fast, and its clock pin came 0.17 ns after the registers that
feed it (run 10, ``u_stage.u_write.data_pin[49]`` to ``A_DIN[17]``). Trial A hung its clock buffer two tree levels
higher, on a trunk net. The buffer's input wire grew instead, the pin came only 0.02 ns before its registers, and
the slower clock edge raised the library hold time to 0.38 ns, so the write inputs took more hold cells, not
fewer. Trial C went back to the leaf level.

A 40 um gap between each staging macro and the partition pins at the channel mouth (trial B), to give the
partition buses more room round the macros' corners, more than doubled the congested gcells, and the gap stays
12 um. The congestion of run 10 came from the cells in the spine: trial C has about 41,000 um2 less of hold cells
there, and its 11 remaining gcells, each one track over, lie at the two lower corners of the west staging macro.

Trial A's quick sign-off (``--only slack,electrical``) passed with setup +1.039 ns and hold +0.091 ns. Trial C is
the layout of run 12.
