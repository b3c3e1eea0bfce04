.. ==================================================================
.. r3-release.rst   Release bars on the release 1.2 layout of run F5
.. ==================================================================

==================================
Run R3: release bars for 1.2
==================================

The sign-off command was run with its release bars on the release 1.2
build of run F5 (``signoff run signoff/kalonji_occ_lp.toml --release
-j 8``, commit 8d4c5cd, about 20 minutes while CI ran beside it). It gave
SIGNOFF FAIL, exit status 1: the release bars allow no open item, and
the standard-cell power goal, listed as open in ``signoff/pending``,
counts as failed. Every other check passed or was not applicable.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        7 of 8 items passed
           fail cell_power_mw: 12.74 (at most 12.4) [open: ...]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL kalonji_occ-lp (not signed off): 28 passed; failed:
   goals; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is therefore not released. The figures equal those of run
F5 (standard-cell power 12.74 mW, setup +38.0 ps, hold +5.3 ps, cell
area 5,732.6 um2).
