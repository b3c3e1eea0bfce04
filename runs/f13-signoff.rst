.. ==================================================================
.. f13-signoff.rst   Run F13, the nine releases from a clean checkout
.. ==================================================================

=================================================
Run F13: nine releases from a clean checkout
=================================================

``make signoff`` builds releases 1.0 and 1.1 and then release 1.8 on
one chain, release 1.2, release 1.3 and then release 1.6 on a second
chain, and releases 1.4, 1.5 and then 1.7 on a third, on 15 cores; the
checks that read another chain's results run once all three are done
(Kalonji-OCC README, section 4).

1 Run F13
=========

``make signoff`` on a clean clone of commit 68071f1 with an empty build
folder ended with exit status 0 after 1 hour 37 minutes 23 seconds
(5,843 s wall time; the largest process held 8.9 GB). CI ran beside it
for 16 minutes (section 2). The verdicts:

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
   SIGNOFF PASS kalonji_occ-east: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels
   SIGNOFF PASS kalonji_occ-m256: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels
   SIGNOFF PASS kalonji_occ-gated: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels

The final DEF of each of releases 1.0 to 1.7 has the SHA-256 of run
F12's (1.0 454dfe52..., 1.1 52cdb892..., 1.2 827b538d..., 1.3
917a2e3a..., 1.4 d7c2c30e..., 1.5 22208f79..., 1.6 2a6e1f28..., 1.7
faa20d03...), and release 1.2's only open item is its power goal
(12.74 mW against 12.4). Release 1.7's faults now include the eleven
of its new logic, and all thirteen were caught. Release 1.8's final DEF
has the SHA-256 of run K1y's (5ad9de28...), and its record check found
its figures equal to the rows recorded from run K1y.

Every own check of the nine releases passed, with its fault caught
where it has one. For release 1.8 (Kalonji-OCC verification, section
15):

.. code-block:: text

   check_floorplan: build/gated/kalonji_occ/place/place.def passes
   gated-bench-same: PASS, gated/design.json keeps the bench, cases, model and every other key of m256/design.json, with RTL files of its own
   sram-edges: PASS, every edge at each macro comes with ce_in high, and no access is lost
   sram-activity: PASS, every macro's clock edges in the power run lie within 10 of the RTL run's
   check-reset-x: PASS, 200 cycles after release without an unknown output
   check-reset-start: PASS, 16 runs from random start states
   check-scan: PASS, 16 chains, 9854 registers, 32 spare flops left out
   check-fanout: PASS, 9883 registers (32 spare), worst u_lane0.read_shift\[0\]$_DFF_P_ with 32 leaf loads
   check-vt: PASS, SLVT is 7.0% of 32611 cells, RVT 80.3%
   check-clock-slew: PASS, every clock pin within 60 ps in all 6 runs
   check-hold-buffers: PASS, 1116 hold buffers within the bound of 2200
   clock-levels: PASS, SS, 85367 register pairs in 5 level pairs, 9886 registers under 98 clock gates
   check-spares: PASS, 288 spare cells in 32 groups, free and fixed on a grid of 8 columns and 4 rows
   gated-check-lef: PASS, release 1.8's LEF equals release 1.0's
   sram-activity-fault: the check failed on the bad input, as it must

The routed netlists of all nine releases were proved equal to their
RTL in the two steps, each with exit code 0; release 1.8's merged 355
copies of 125 registers. Release 1.8's part of the first chain took
about 28 minutes by the times of its files, from its synthesis 47
minutes after the start to the end of its log, and the third chain
ended last, 1 hour 29 minutes after the start. The run took
2 minutes 26 seconds longer than run F12 with eight releases.

2 CI
====

CI (``.ci/run``) on a clean clone of commit 6e31210 with an empty home
folder, beside run F13, ran its 18 steps in 15 minutes 39 seconds: 17
passed and the step ``m256bench`` failed. Its faults check found the
own test of the fault ``lane_second_entry_dropped`` failing on the
clean copy, because CI had not yet built the cell models that the test
simulates with (``make signoff`` builds them first). Commit d8d981c
makes ``m256-function`` and ``m256-signoff`` build them; ``make
m256-function`` then passed from an empty build folder, with all 13
faults caught. The new steps ``gatedbench`` (the locked bench with
coverage, mutants and the three gate faults on release 1.8's RTL) and
``gated`` (release 1.8 through placement with its floorplan check, the
check's faults, the bench's sameness and the SRAM clock-edge count)
passed.

CI on a clean clone of commit 6aefa93 with an empty home folder, alone
on the machine, passed all 18 steps in 10 minutes 10 seconds. The later
commits of the release change documents and records alone.
