First synthesis and the parking-store size
==========================================

Both levels were synthesized from the complete RTL at the slow corner with the functional constraints and the
long-life derates (``make synth``), at N_PARK = 32.

========  ======  =========  =================================  ==========
Level     Cells   Registers  Area, SRAMs included (um2)         Estimate
========  ======  =========  =================================  ==========
dsc_part  33,303  6,106      1,150,548                          18,000
dsc_top   10,675  4,246      573,535                            10,000
========  ======  =========  =================================  ==========

The parking store alone took 13,735 cells and 2,958 registers, the delay generator with its two multipliers
about 7,800, against 5,000 and 4,500 in the estimate. Trial counts of the partition at other sizes were 24,456
cells at 16 entries, 28,141 at 24 and 40,941 at 48.

N_PARK was set to 16, the size nearest to the planned 18,000 cells. A bank then holds four pending triggers. At
16 the partition synthesizes to 24,891 cells and 4,454 registers, still 38 % over its estimate, so the estimate
is missed with N_PARK set. Most of the excess is in parts whose size N_PARK does not move: the two 16 x 24
multipliers, the live and shadow bound sets, the output buffer and the sequencer. The design was neither cut nor
padded to meet it. The flops fit six scan chains of at most 743.

The top's own logic came out at 10,732 cells, on its estimate.
