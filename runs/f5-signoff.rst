.. ==================================================================
.. f5-signoff.rst   Runs F4 and F5, the three releases from a clean checkout
.. ==================================================================

=========================================================
Runs F4 and F5: three releases from a clean checkout
=========================================================

``make signoff`` builds release 1.0 and then release 1.1 on one chain,
and release 1.2 beside it, on 15 cores (Kalonji-OCC README, section 4).

Run F4 (failed)
===============

Run F4 was ``make signoff`` on a clean clone of commit 880d671 with an
empty build folder, placed outside the project's parent folder, so the
lock check had no locked files to read and judged itself not
applicable. Releases 1.0 and 1.1 gave SIGNOFF PASS (28 and 30 checks
passed), and release 1.2 SIGNOFF OPEN with its power goal open. The run
was stopped before its end, because the release 1.2 chain had failed:
its hold-buffer fault run reads release 1.0's hold-buffer report, which
the chain beside it had not yet written. Its release 1.2 LEF also
differed from release 1.0's, by obstructions on the RVT implant layers.
Commit 8d4c5cd moved the two checks that read release 1.0's results to
the end of ``make signoff`` and took the RVT obstructions out of the
release 1.2 abstract.

Run F5
======

``make signoff`` on a clean clone of commit 8d4c5cd with an empty build
folder ended with exit status 0 after 44 minutes (2,650 s). The verdicts:

.. code-block:: text

   SIGNOFF PASS kalonji_occ: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS kalonji_occ-eco: 31 passed; not applicable: antenna,
   rebuilt, levels
   SIGNOFF OPEN kalonji_occ-lp (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2's goals check, the only item open:

.. code-block:: text

   OPEN  goals        7 of 8 items passed
           fail cell_power_mw: 12.74 (at most 12.4) [open: ...]
   PASS  record       21 of 21 items passed
   figures: cell_area_um2=5732.6 power_mw=69.805 setup_slack_ns=0.038
   hold_slack_ns=0.00527 cell_power_mw=12.74

The record check held releases 1.0 and 1.1 within 2% of their recorded
figures, and release 1.2 within 2% of the figures recorded at commit
880d671. Every own check of the three releases passed, with its fault
caught where it has one. For release 1.2 (Kalonji-OCC verification,
section 9):

.. code-block:: text

   check-scan: PASS, 16 chains, 9689 registers, 32 spare flops left out
   check-fanout: PASS, 9718 registers (32 spare), worst u_lane0.read_shift\[0\]$_DFF_P_ with 32 leaf loads
   check-vt: PASS, SLVT is 2.4% of 32593 cells, RVT 66.6%
   check-clock-slew: PASS, every clock pin within 60 ps in all 6 runs
   check-views: PASS
   check-hold-buffers: PASS, 1771 hold buffers within the bound of 2200
   clock-levels: PASS, SS, 79542 register pairs in 5 level pairs, 9721 registers under 88 clock gates
   power-breakdown: PASS, 12.740 mW in 32593 standard cells, 27.065 mW in 9 SRAMs
   lp-check-lef: PASS, release 1.2's LEF equals release 1.0's

The routed netlists of all three releases were proved equal to their
RTL in the two steps, each with exit code 0.

CI (``.ci/run``) on a clean clone of commit 880d671 with an empty home
folder, while run F4 used the rest of the machine: 10 steps passed and
none failed, in 7 minutes 27 seconds. On a clean clone of commit
9fdd264 (F5's sources with the tools README), with an empty home
folder and run R3 beside it: 10 passed, 0 failed, in 5 minutes 3
seconds.
