Runs
====

One row per run that decided something. Slack is the worst setup (WNS) and hold slack at the slow corner with the
long-life derates and 0.3 ns setup uncertainty, from the flow's own timing unless the sign-off column is named.
Overflow is the global router's count of gcell edges over their adjusted capacity, or from run 06 on the
number of gcells in its congestion report. DRC is the router's own count
after detailed routing, or the sign-off deck where it ran. Area is the standard-cell and SRAM area.

=====  ========  =============================  ===============  ==========  ========  ============  ======  ==============
Run    Level     Stage reached                  WNS (ns)         TNS (ns)    Hold      Overflow      DRC     Area (um2)
=====  ========  =============================  ===============  ==========  ========  ============  ======  ==============
01     both      synthesis, N_PARK 32 and 16    -1.23 (synth)    -26.6                                       1,008,587
02a    dsc_part  placement, growth 1.15         +0.42            0                                           1,105,901
02b    dsc_part  routed, growth 1.34            +0.14            0           +0.06     2 edges       0       1,143,311
02b    dsc_part  sign-off timing                -0.096 sign-off  -0.86                                       1,143,311
03     dsc_part  whole sign-off, margin 0.2     +0.151 sign-off  0           +0.074                  0 deck  1,151,621
04     dsc_top   routed, first views            +1.57            0           -0.00     2,724 edges   0       9,933,242
04     dsc_top   sign-off, 3 items failed       pass sign-off    0           -0.013                          9,933,242
05     dsc_part  sign-off, 1 item failed        pass sign-off    0           pass                            1,179,047
05     dsc_top   sign-off, 3 items failed       pass sign-off    0           pass      2,724 edges   0       10,044,960
06     dsc_part  sign-off, repair with 400 um   PASS sign-off    0           pass                    0 deck  1,178,788
06     dsc_top   sign-off of 5 checks           pass sign-off    0           pass      1,408 gcells  0       10,041,878
07     dsc_part  whole sign-off, trunk layers   +0.346 sign-off  0           +0.070    none          0 deck  1,178,788
07     dsc_top   whole sign-off, routed repair  +0.866 sign-off  0           +0.168    1,398 gcells  0 deck  10,073,983
08     dsc_top   whole sign-off, tree drivers   +1.224 sign-off  0           +0.168    1,251 gcells  0 deck  10,076,273
09     dsc_top   whole sign-off, spine 360 um   +1.465 sign-off  0           +0.167    113 gcells    0 deck  10,071,086
10     dsc_part  whole sign-off, same layout    +0.346 sign-off  0           +0.070    none          0 deck  1,178,788
10     dsc_top   whole sign-off, same layout    +1.465 sign-off  0           +0.167    113 gcells    0 deck  10,071,086
11     dsc_part  routed, trunk repair           +0.34            0           +0.08     none          0       1,178,788
11     dsc_top   trial A, margin 0.05           +1.039 sign-off  0           +0.091    78 gcells     0       10,040,695
11     dsc_top   trial B, mouth gap 40 um       +1.25            0           +0.09     182 gcells    0       10,033,862
11     dsc_top   trial C, write clock on leaf   +1.33            0           +0.02     11 gcells     0       10,033,482
12     dsc_part  whole sign-off, trunk repair   +0.346 sign-off  0           +0.070    none          0 deck  1,178,788
12     dsc_top   whole sign-off, margin 0.05    +1.385 sign-off  0           +0.077    11 gcells     0 deck  10,033,482
13     dsc_part  release, clean clone           +0.346 sign-off  0           +0.070    none          0 deck  1,178,788
13     dsc_top   release, clean clone           +1.385 sign-off  0           +0.077    11 gcells     0 deck  10,033,482
14     dsc_part  bench runs, long_stall fails
15     both      proofs, 1 mutant undecided
16     dsc_part  ECO, 12 antenna diodes         +0.346 sign-off  0           +0.070    none          0 deck  1,178,857
16     dsc_top   ECO, partition merged          +1.385 sign-off  0           +0.077    11 gcells     0 deck  10,033,482
17     dsc_part  ECO, long-stall fix            +0.286 sign-off  0           +0.073    none          0 deck  1,181,330
17     dsc_top   ECO, new partition merged      +1.385 sign-off  0           +0.077    11 gcells     0 deck  10,033,482
18     dsc_part  release 1.1, clean clone       +0.286 sign-off  0           +0.073    none          0 deck  1,181,330
18     dsc_top   release 1.1, clean clone       +1.385 sign-off  0           +0.077    11 gcells     0 deck  10,033,482
18     dsc_part  bench run done_stream fails
19     dsc_part  release 2.0 work, sign-off     +0.086 sign-off  0           +0.065    1 gcell       0 deck  1,220,624
19     dsc_top   release 2.0 work, sign-off     +1.100 sign-off  0           +0.093    11 gcells     0 deck  10,046,154
20     dsc_part  release 2.0, release mode      +0.086 sign-off  0           +0.065    1 gcell       0 deck  1,220,624
20     dsc_top   release 2.0, release mode      +1.100 sign-off  0           +0.093    11 gcells     0 deck  10,046,154
20     dsc_top   round_robin_wait fails
21     dsc_part  passed window, sign-off        +0.024 sign-off  0           +0.037    2 gcells      0 deck  1,248,227
21     dsc_top   passed window, sign-off        +1.094 sign-off  0           +0.051    8 gcells      0 deck  10,042,692
22     dsc_part  done entries kept, sign-off    +0.137 sign-off  0           +0.090    8 gcells      0 deck  1,260,537
22     dsc_top   done entries kept, sign-off    +1.640 sign-off  0           +0.092    7 gcells      0 deck  10,048,777
23     dsc_part  passed before done, sign-off   +0.044 sign-off  0           +0.062    1 gcell       0 deck  1,257,139
23     dsc_top   passed before done, sign-off   +1.597 sign-off  0           +0.077    4 gcells      0 deck  10,047,537
=====  ========  =============================  ===============  ==========  ========  ============  ======  ==============

Records: "First synthesis and the parking-store size" (01), "Partition: first layout to routing" (02),
"Partition: first whole sign-off" (03), "First routed top" (04), "Second whole sign-offs of both levels" (05), "Third layouts: partition sign-off and the top's checks" (06), "Routed repair, trunk layers and clock spread" (07), "Top clock tree drivers" (08), "Taller spine" (09), "Repeatable GDS and the final sign-offs" (10), "Trunk repair, hold margin and top trials" (11), "Closure layouts and sign-off" (12), "Release 1.0 and the checks outside the sign-off" (13), "Testbench runs for four protocol counterexamples" (14), "Equivalence of the final netlists and of two surviving mutants" (15), "Release 1.1: antenna diodes on partition inputs by ECO" (16), "Release 1.1: the long-stall fix by functional ECO" (17), "Release 1.1 and the bench runs that followed" (18), "Release 2.0 work: findings C8 and C9, spare cells, the
blocking abstract and new base layouts" (19), "Release 2.0: the trunk rule on drawn metal, release mode and the clean
checkout" (20), "Passed windows, the bank-grant assertion and new layouts" (21), "Done entries beside a passed
window, and new layouts" (22), "Passed window beside a done entry, and new layouts" (23). The top's area counts the four
partitions as blocks.

Each run's flow is that of a commit: 01 at dda1456 (and 7756233 for N_PARK = 32), 02 at e68e186 and 6b181e0, 03 at
6b181e0, 04 at 3aecd7b, 05 at bffdb99 (partition, first run) and c3c29ed, 06 at 627f2d2 (the partition's layout is also that of b9e5ce3), 07 at 1348edd, 08 at 1d30144 and 09 at 234215d (the partition's layout in both is that of 07), 10 at 3987404 (the layouts of
07 and 09, streamed without time stamps), 11 at 8bddb01 (trials A and B; B with a 40 um mouth gap) and 0fe5748 (trial C), 12 at 0fe5748 (the layouts
of trial C; the top's bench that of 5f4595f, the partition's that of 0fe5748), 13 at 29026c6 (release 1.0, the layouts of run 12 rebuilt), 14 at a51ce87 (the bench patches on release 1.0's RTL), 15 at b43b987, 16 at 26f1d18 (the ECO on
the layouts of run 12), 17 at 1decc12 (the ECO's layout of d238b97), 18 at 7ad8717 (release 1.1, the layouts of runs 12 and 17 rebuilt;
the bench runs and release-mode sign-offs on the same layouts at 6228c77), 19 at 204bad1 (the partition, whose
GDS the later flow commits leave unchanged) and at b2985c0 (the top, with the scan and input-buffer fix). 20 at 5eff16e (release 2.0, the
layouts of run 19 rebuilt from a clean checkout; the bench run round_robin_wait at b320820), 21 at 2b62129 (the RTL
with the passed window; the benches and sign-offs at the commit that records them), 22 at e4669ad (the layouts
rebuilt byte for byte from a clean clone of d2ba288), 23 at ae6cb67 (the layouts rebuilt byte for byte from a clean
clone of it). Run 05 of the top used the
partition of c3c29ed.
