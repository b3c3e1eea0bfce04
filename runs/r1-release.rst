.. ==================================================================
.. r1-release.rst   Release bars on the layout of run F2
.. ==================================================================

==================================
Run R1: release bars for 1.0
==================================

The sign-off command was run with its release bars on the build of run
F2 (``signoff run signoff/kalonji_occ.toml --release -j 8``, commit
50fac53, about 15 minutes). It gave SIGNOFF PASS, with the verdict lines
below and no failing line.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  crossings    3 of 3 items passed, 91 s
   PASS  placement    4 of 4 items passed, 123 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  electrical   13 of 13 items passed, 128 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  corners      11 of 11 items passed, 133 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  lvs          7 of 7 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  bench        15 of 15 items passed, 316 s
   PASS  macros       11 of 11 items passed, 319 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  exceptions   3 of 3 items passed, 394 s
   PASS  constrained  19 of 19 items passed, 394 s
   PASS  clocks       10 of 10 items passed, 394 s
   PASS  sdc          20 of 20 items passed, 395 s
   PASS  power        3 of 3 items passed, 431 s
   PASS  routing      6 of 6 items passed, 438 s
   PASS  gatesim      24 of 24 items passed, 472 s
   PASS  rtl          7 of 7 items passed, 491 s
   PASS  ir           2 of 2 items passed, 560 s
   PASS  drc          3 of 3 items passed, 637 s
   PASS  mutants      2 of 2 items passed, 657 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kalonji_occ: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The notes that it printed are those of run F2. Paths and power that
touch the SRAMs are estimates, because their views are typical only.
The equivalence and RTL comparisons hold ``scan_en`` at 0 and leave out
the scan outputs, which the scan shift check covers, and 160 of the
30,676 compare points of the RTL comparison rest on 20,000 random
cycles. The static IR drop is computed with ideal supplies on the M9
pin shapes. The DRC deck ran on 71 of the die's 352 windows, and 42,696
markers lie in 13 rules that stock blocks also break. The two surviving
mutants are listed as in run F2.

The sign-off command does not judge the project's own pending item,
the condition under which the layout netlists are proved equal to the
RTL (run record E1), which stays open in the release.
