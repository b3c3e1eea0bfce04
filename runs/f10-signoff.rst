.. ==================================================================
.. f10-signoff.rst   Runs F9 and F10, the six releases from a clean
..                   checkout
.. ==================================================================

=====================================================
Runs F9 and F10: six releases from a clean checkout
=====================================================

``make signoff`` builds release 1.0 and then release 1.1 on one chain,
release 1.2 and then release 1.3 on a second chain, and release 1.4
and then release 1.5 on a third, on 15 cores; the checks that read
another chain's results run once all three are done (Kalonji-OCC
README, section 4).

1 Run F9
========

``make signoff`` on a clean clone of commit fdfdfa8 with an empty build
folder stopped with exit status 2 after 3,913 s, in the last of its
steps: the path-class report's fault (``make sg-path-classes-fault``)
renamed the end point of the first path in a copy of the tree stage's
path list, and the report passed the copy, since that path started at
the ``fill_valid`` port and a path from a port is classed by its port
alone. The fault was placed wrongly, not the report: on the earlier
build where the target was first run, the first path ran between two
registers. Commit ff72d95 renames both ends of the first path. Every
verdict, figure and own check before that step was the same as in run
F10 below, and release 1.5's final DEF had the SHA-256 of run G1e's.

2 Run F10
=========

``make signoff`` on a clean clone of commit ff72d95 with an empty
build folder ended with exit status 0 after 61 minutes 2 seconds
(3,663 s wall time; the largest process held 9.0 GB). The verdicts:

.. code-block:: text

   SIGNOFF PASS kalonji_occ: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS kalonji_occ-eco: 31 passed; not applicable: antenna,
   rebuilt, levels
   SIGNOFF OPEN kalonji_occ-lp (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kalonji_occ-mo: 31 passed; not applicable: antenna,
   rebuilt, levels
   SIGNOFF PASS kalonji_occ-dg: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels
   SIGNOFF PASS kalonji_occ-sg: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels

Releases 1.0 to 1.4 gave the figures of run F8 again (setup, hold,
power, cell area, placed and synthesized cells equal in each release's
report), and release 1.2's only open item is its power goal (12.74 mW
against 12.4). Release 1.5's figures: standard-cell power 14.982 mW at
the workload (82.666 mW in all), cell area 5,986.8 um2, setup +25.1 ps
at SS, hold +9.99 ps at FF, 19.531 M blocks/s, wire length 266,466 um,
34,585 placed cells (29,791 synthesized), IR drop 1.00% (7.0 mV). Its
final DEF has the SHA-256 of run G1e's (22208f79...), and its record
check found every figure equal to the rows recorded from run G1e for
``kalonji_occ-sg``.

Every own check of the six releases passed, with its fault caught
where it has one. For release 1.5 (Kalonji-OCC verification, section
12):

.. code-block:: text

   check-reset-x: PASS, 200 cycles after release without an unknown output
   check-reset-start: PASS, 16 runs from random start states
   check-scan: PASS, 16 chains, 9666 registers, 32 spare flops left out
   check-fanout: PASS, 9695 registers (32 spare), worst u_hfilter2.h_half_y\[2\]$_DFF_P_ with 32 leaf loads
   check-vt: PASS, SLVT is 3.6% of 34585 cells, RVT 40.0%
   check-clock-slew: PASS, every clock pin within 60 ps in all 6 runs
   check-views: PASS
   check-hold-buffers: PASS, 1789 hold buffers within the bound of 2200
   clock-levels: PASS, SS, 86742 register pairs in 5 level pairs, 9698 registers under 88 clock gates
   clock-levels: PASS, FF, 86742 register pairs in 5 level pairs, 9698 registers under 88 clock gates
   power-breakdown: PASS, 14.982 mW in 34585 standard cells, 31.684 mW in 9 SRAMs
   vt-classes: PASS
   sg-vt-classes-fault: the report failed on the bad input, as it must
   sg-check-lef: PASS, release 1.5's LEF equals release 1.0's
   check-hold-buffers-fault: the check failed on the bad input, as it must
   sg-cross-1.5-bench: PASS, 12 runs as expected, 0 failing on results
   sg-cross-1.4-bench: PASS, 12 runs as expected, 0 failing on results
   sg-cross-fault: the check failed on the bad input, as it must
   sg-path-classes-fault: the report failed on both bad inputs, as it must
   sg-equiv-rtl: PASS, release 1.5's RTL proved equal to release 1.4's
   sg-equiv-rtl-fault: the proof refused the changed RTL, as it must

``sg-cross-1.5-bench`` is release 1.5's bench on release 1.4's routed
netlist at 800 ps and ``sg-cross-1.4-bench`` release 1.4's bench on
release 1.5's at 943 ps. The routed netlists of all six releases were
proved equal to their RTL in the two steps, each with exit code 0;
release 1.5's merged 308 copies of 126 registers. The path classes of
release 1.4's layout at 800 ps and of release 1.5's final layout are in
run record G1, section 2.

3 CI
====

CI (``.ci/run``) on a clean clone of commit ff72d95 with an empty home
folder, on a machine that ran run R6 beside it:
13 steps passed and none failed, in 5 minutes 43 seconds. The step ``sg`` runs release 1.5's bench on the patched
RTL with the design assertions on, line and branch coverage and the
two faults.
