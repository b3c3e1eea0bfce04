.. ==================================================================
.. r2-release.rst   Release bars on the release 1.1 layout of run F3
.. ==================================================================

==================================
Run R2: release bars for 1.1
==================================

The sign-off command was run with its release bars on the release 1.1
build of run F3 (``signoff run signoff/kalonji_occ_eco.toml --release
-j 8``, commit 1554981, 12 minutes). It gave SIGNOFF PASS, with the
verdict lines below and no failing line.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  electrical   13 of 13 items passed, 128 s
   PASS  slack        36 of 36 items passed, 133 s
   PASS  design       14 of 14 items passed, 133 s
   PASS  corners      11 of 11 items passed, 135 s
   PASS  crossings    3 of 3 items passed, 137 s
   PASS  bench        15 of 15 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  grid         7 of 7 items passed, 145 s
   PASS  frozen       7 of 7 items passed, 155 s
   PASS  macros       11 of 11 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  routing      6 of 6 items passed, 370 s
   PASS  exceptions   3 of 3 items passed, 379 s
   PASS  clocks       10 of 10 items passed, 379 s
   PASS  constrained  19 of 19 items passed, 379 s
   PASS  sdc          20 of 20 items passed, 380 s
   PASS  gatesim      24 of 24 items passed, 541 s
   PASS  power        3 of 3 items passed, 545 s
   PASS  rtl          7 of 7 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 584 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  drc          3 of 3 items passed, 676 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 38 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kalonji_occ-eco: 31 passed; not applicable: antenna,
   rebuilt, levels

The notes that it printed are those of run F3. Paths and power that
touch the SRAMs are estimates, because their views are typical only.
The equivalence and RTL comparisons hold ``scan_en`` at 0 and leave out
the scan outputs, and 160 of 30,676 compare points of the RTL
comparison rest on random cycles (second sums of the vertical filters),
as in release 1.0. The DRC deck ran on 71 of the die's 352 windows, and
42,706 markers in rules that stock blocks break too were not judged.
Both faults that drop one of the new terms failed the bench here too.
