.. ==================================================================
.. f7-signoff.rst   Run F7, the four releases from a clean checkout
.. ==================================================================

====================================================
Run F7: four releases from a clean checkout
====================================================

``make signoff`` builds release 1.0 and then release 1.1 on one chain,
and release 1.2 and then release 1.3 on a second chain beside it, on
15 cores (Kalonji-OCC README, section 4).

Run F6 was ``make signoff`` on a clean clone of commit c4e9f09. It was
stopped after three minutes, when ``make mo-check-lef`` failed in the
working build on release 1.3's abstract (supply pins listed first, run
record E3, section 6); it decided nothing else. Commit 38a1fde fixed
the abstract, and run F7 replaced run F6.

``make signoff`` on a clean clone of commit 38a1fde with an empty build
folder ended with exit status 0 after 57 minutes (3,441 s). The
verdicts:

.. code-block:: text

   SIGNOFF PASS kalonji_occ: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS kalonji_occ-eco: 31 passed; not applicable: antenna,
   rebuilt, levels
   SIGNOFF OPEN kalonji_occ-lp (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kalonji_occ-mo: 31 passed; not applicable: antenna,
   rebuilt, levels

Releases 1.0, 1.1 and 1.2 gave the figures of runs F3 and F5 again,
and release 1.2's only open item is its power goal (12.74 mW against
12.4). Release 1.3's figures: setup +38.0 ps at SS, hold +5.32 ps at
FF, 69.806 mW at the workload, IR drop 1.06%, 35 nets rerouted, no cell
added, removed, moved or resized; its record check found every figure
within 2% of the rows recorded in run E3.

Every own check of the four releases passed, with its fault caught
where it has one. For release 1.3 (Kalonji-OCC verification, section
10):

.. code-block:: text

   check_floorplan: build/mo/kalonji_occ/final/final.def passes
   check-reset-x: PASS, 200 cycles after release without an unknown output
   check-reset-start: PASS, 16 runs from random start states
   check-scan: PASS, 16 chains, 9689 registers, 32 spare flops left out
   check-fanout: PASS, 9718 registers (32 spare), worst u_lane0.read_shift\[0\]$_DFF_P_ with 32 leaf loads
   check-vt: PASS, SLVT is 2.4% of 32593 cells, RVT 66.6%
   check-clock-slew: PASS, every clock pin within 60 ps in all 6 runs
   check-views: PASS
   check-hold-buffers: PASS, 1771 hold buffers within the bound of 2200
   clock-levels: PASS, SS, 79557 register pairs in 5 level pairs, 9721 registers under 88 clock gates
   power-breakdown: PASS, 12.741 mW in 32593 standard cells, 27.065 mW in 9 SRAMs
   mask_diff: PASS, 10 layers differ, none below V1
   mo-masks-fault: the check failed on the bad input, as it must
   mo-cross-1.3-bench: PASS, 12 runs as expected, 4 failing on results
   mo-cross-1.2-bench: PASS, 12 runs as expected, 0 failing on results
   mo-cross-fault: the check failed on the bad input, as it must
   mo-check-lef: PASS, release 1.3's LEF equals release 1.0's

The routed netlists of all four releases were proved equal to their RTL
in the two steps, each with exit code 0. The path report of the changed
paths gave the figures of run record E3, section 3, to the hundredth of
a picosecond.

CI (``.ci/run``) on a clean clone of commit ec3ce15 (run F7's sources
with the documents) with an empty home folder, while run R4 used the
rest of the machine: 11 steps passed and none failed, in 5 minutes 20
seconds. The new step ``mo`` runs release 1.3's model self-test, its
bench on the patched RTL, coverage and the two faults.
