.. ==================================================================
.. f12-signoff.rst   Run F12, the eight releases from a clean checkout
.. ==================================================================

=================================================
Run F12: eight releases from a clean checkout
=================================================

``make signoff`` builds release 1.0 and then release 1.1 on one chain,
release 1.2, release 1.3 and then release 1.6 on a second chain, and
releases 1.4, 1.5 and then 1.7 on a third, on 15 cores; the checks that
read another chain's results run once all three are done (Kalonji-OCC
README, section 4).

1 Run F12
=========

``make signoff`` on a clean clone of commit 9fba26e with an empty build
folder ended with exit status 0 after 1 hour 34 minutes 57 seconds
(5,697 s wall time; the largest process held 8.7 GB). CI ran beside it
for its first 13 minutes (section 2). The verdicts:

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

The final DEF of each of releases 1.0 to 1.6 has the SHA-256 of run
F11's (1.0 454dfe52..., 1.1 52cdb892..., 1.2 827b538d..., 1.3
917a2e3a..., 1.4 d7c2c30e..., 1.5 22208f79..., 1.6 2a6e1f28...), and
their figures are run F11's. Release 1.2's only open item is its power
goal (12.74 mW against 12.4). Release 1.7's final DEF has the SHA-256
of run J1a's (faa20d03...), and its record check found every figure
equal to the rows recorded from run J1a for ``kalonji_occ-m256``:

.. code-block:: text

   figures: bench_block_cycles=64 bench_latency_min_cycles=13
   bench_latency_max_cycles=13 bench_straddle_block_cycles=64
   bench_straddle_fill_beats_per_cycle=1 synth_cells=28809
   die_area_um2=33459 core_area_um2=31876 cell_area_um2=5804.1
   wire_length_um=2.398e+05 power_mw=73.716 period_ns=0.943
   setup_slack_ns=0.030817 hold_slack_ns=0.010678 timed_endpoints=42067
   exceptions=6 excepted_endpoints=4 max_delays_ns=10.943
   blocks_per_us=16.569 straddle_blocks_per_us=16.569
   straddle_fill_blocks_per_us=16.569 latency_spread_cycles=0
   cell_power_mw=12.155

Every own check of the eight releases passed, with its fault caught
where it has one. For release 1.7 (Kalonji-OCC verification, section
14):

.. code-block:: text

   check_floorplan: build/m256/kalonji_occ/place/place.def passes
   check-reset-x: PASS, 200 cycles after release without an unknown output
   check-reset-start: PASS, 16 runs from random start states
   check-scan: PASS, 16 chains, 9841 registers, 32 spare flops left out
   check-fanout: PASS, 9870 registers (32 spare), worst u_lane0.read_shift\[0\]$_DFF_P_ with 32 leaf loads
   check-vt: PASS, SLVT is 2.4% of 32737 cells, RVT 67.0%
   check-clock-slew: PASS, every clock pin within 60 ps in all 6 runs
   report-paths: PASS, func FF hold worst +10.678 ps, sign-off +10.678 ps
   hold-buffers: PASS, 1455 hold buffers in 4 classes
   check-hold-buffers: PASS, 1455 hold buffers within the bound of 2200
   clock-levels: PASS, SS, 84879 register pairs in 5 level pairs, 9873 registers under 93 clock gates
   clock-levels: PASS, FF, 84879 register pairs in 5 level pairs, 9873 registers under 93 clock gates
   power-breakdown: PASS, 12.155 mW in 32737 standard cells, 15.161 mW in 5 SRAMs
   check-spares: PASS, 288 spare cells in 32 groups, free and fixed on a grid of 8 columns and 4 rows
   m256-check-lef: PASS, release 1.7's LEF equals release 1.0's
   m256-check-lef-fault: the comparison failed on the moved pin, as it must

The routed netlists of all eight releases were proved equal to their
RTL in the two steps, each with exit code 0; release 1.7's merged 342
copies of 125 registers. Release 1.7's part of the third chain took
about 26 minutes by the times of its log. The run as a whole took
2 minutes 21 seconds less than run F11 with seven releases; the cause
of that difference was not looked into.

2 CI
====

CI (``.ci/run``) on a clean clone of commit 9fba26e with an empty home
folder, beside run F12: 16 steps passed and none failed, in 13 minutes
23 seconds. The step ``m256bench`` runs release 1.7's bench with
coverage and faults, and the step ``m256`` takes release 1.7 through
placement with its floorplan check, the check's three faults and the
floorplan stage's refusal of an SRAM off its snap rule. The later
commits of the release change documents and records alone. CI on a
clean clone of commit 5aefdcb, alone on the machine, passed the same 16
steps in 7 minutes 59 seconds.
