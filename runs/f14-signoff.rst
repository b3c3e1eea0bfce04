.. ==================================================================
.. f14-signoff.rst   Run F14, the ten releases from a clean checkout
.. ==================================================================

=================================================
Run F14: ten releases from a clean checkout
=================================================

``make signoff`` builds releases 1.0 and 1.1 and then releases 1.8 and
1.9 on one chain, release 1.2, release 1.3 and then release 1.6 on a
second chain, and releases 1.4, 1.5 and then 1.7 on a third, on 15
cores; the checks that read another chain's results run once all three
are done (Kalonji-OCC README, section 4).

1 Run F14
=========

``make signoff`` on a clean clone of commit 544b8ab with an empty build
folder ended with exit status 0 after 1 hour 53 minutes 3 seconds
(6,783 s wall time; the largest process held 9.1 GB). CI ran beside it
for its first 20 minutes (section 2). The verdicts:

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
   SIGNOFF PASS kalonji_occ-dg-gated: 30 passed; not applicable:
   frozen, antenna, rebuilt, levels

The final DEF of each of releases 1.0 to 1.8 has the SHA-256 of run
F13's (1.0 454dfe52..., 1.1 52cdb892..., 1.2 827b538d..., 1.3
917a2e3a..., 1.4 d7c2c30e..., 1.5 22208f79..., 1.6 2a6e1f28..., 1.7
faa20d03..., 1.8 5ad9de28...), and release 1.2's only open item is its
power goal (12.74 mW against 12.4). The route stage's Vt log, new in
this run, left every one of them unchanged. Release 1.9's final DEF has
the SHA-256 of run M1b's (77642325...), and its record check found its
figures equal to the rows recorded from run M1b. Release 1.8's route
log holds the Vt lines quoted in run record M1, section 7.

Every own check of the ten releases passed, with its fault caught
where it has one. For release 1.9 (Kalonji-OCC verification, section
16):

.. code-block:: text

   check_floorplan: build/dg_gated/kalonji_occ/place/place.def passes
   dg-gated-bench-same: PASS, dg_gated/design.json keeps the bench, cases, model and every other key of build/dg/src/design.json, with RTL files of its own
   sram-edges: PASS, every edge at each macro comes with ce_in high, and no access is lost
   sram-activity: PASS, every macro's clock edges in the power run lie within 10 of the RTL run's
   check-reset-x: PASS, 200 cycles after release without an unknown output
   check-reset-start: PASS, 16 runs from random start states
   check-scan: PASS, 16 chains, 9706 registers, 32 spare flops left out
   check-fanout: PASS, 9735 registers (32 spare), worst u_lane0.read_shift\[10\]$_DFF_P_ with 32 leaf loads
   check-vt: PASS, SLVT is 6.7% of 32995 cells, RVT 79.9%
   check-clock-slew: PASS, every clock pin within 60 ps in all 6 runs
   check-hold-buffers: PASS, 2071 hold buffers within the bound of 2200
   clock-levels: PASS, SS, 86923 register pairs in 5 level pairs, 9738 registers under 97 clock gates
   power-breakdown: PASS, 12.220 mW in 32995 standard cells, 13.193 mW in 9 SRAMs
   check-spares: PASS, 288 spare cells in 32 groups, free and fixed on a grid of 8 columns and 4 rows
   dg-gated-check-lef: PASS, release 1.9's LEF equals release 1.0's
   sram-activity-fault: the check failed on the bad input, as it must

The routed netlists of all ten releases were proved equal to their RTL
in the two steps, each with exit code 0; release 1.9's merged 348
copies of 123 registers. Release 1.9's part of the first chain took
26 minutes by the times of its files, from its synthesis 1 hour 16
minutes after the start to the end of its log 1 hour 42 minutes after
the start; the first chain ended last, and the checks that read the
other chains ended 1 hour 53 minutes after the start. The run took
15 minutes 40 seconds longer than run F13 with nine releases, with CI
beside it for its first 20 minutes where CI ran beside run F13 for 16.

2 CI
====

CI (``.ci/run``) on a clean clone of commit 544b8ab with an empty home
folder, beside run F14, passed all 20 steps in 20 minutes 1 second. The
new steps ``dggatedbench`` (the locked bench with coverage, mutants and
the three gate faults on release 1.9's RTL) and ``dggated`` (release
1.9 through placement with its floorplan check, the check's faults, the
bench's sameness and the nine-macro SRAM clock-edge count) passed.

CI on a clean clone of commit 09bc442 with an empty home folder passed
all 20 steps in 12 minutes 57 seconds, with only the route stage of run
M1c and the reports of run M1a (run record M1) running beside it for
part of that time. The later commits change documents and records
alone.
