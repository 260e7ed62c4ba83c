Repeatable GDS and the final sign-offs
======================================

A rebuild of both levels from the committed files in a fresh build folder (``make`` with content stamps, the
partition forced from synthesis) gave DEF files identical to those of runs 07 and 09, but GDS files that differed
in 1,302 (partition) and 2,862 (top) bytes, all of them in the time stamps of the library and its cells. The
top's levels check needs the partition's passing run on the same GDS file, so a rebuild would have left the top
without one. The stream now writes no time stamps, and a second forced rebuild of the partition wrote the same
bytes.

Both levels were signed off again on these files, the partition first:

.. code-block:: text

   signoff run signoff/dsc_part.toml -j 10 --record    (47 minutes)
   SIGNOFF PASS dsc_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.34571 hold_slack_ns=0.070168 power_mw=8.8079 cell_area_um2=5.7838e+05

   signoff run signoff/dsc_top.toml -j 10 --record     (19 minutes)
   PASS  lvs          11 of 11 items passed
         note: black boxes, not checked inside: dsc_part (passed in .../signoff/dsc_part/report.json)
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: setup_slack_ns=1.4652 hold_slack_ns=0.16695 power_mw=57.215 cell_area_um2=4.9099e+05

Every figure equals that of runs 07 (partition) and 09 (top). The project's own checks, run again on these
files (``make own-checks``, ``make own-checks-selftest``, ``make sim-scan-part sim-scan-top``), gave the results
of run 09: all pass but the clock trunk rule (8 of 423 partition and 13 of 350 top nets), and each self-test
turned its bad input down. ``make handoff`` wrote the hand-off views of both levels.
