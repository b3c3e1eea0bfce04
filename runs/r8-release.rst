.. ==================================================================
.. r8-release.rst   Release bars on the release 1.7 layout of run F12
.. ==================================================================

==================================
Run R8: release bars for 1.7
==================================

The sign-off command was run with its release bars on the release 1.7
build of run F12 (``signoff run signoff/kalonji_occ_m256.toml --release
-j 8``, commit 9fba26e, 10 minutes 56 seconds). It gave SIGNOFF PASS,
exit status 0, with no failing or open line (excerpt of its output):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  macros       11 of 11 items passed, 291 s
   PASS  bench        15 of 15 items passed, 303 s
   PASS  power        3 of 3 items passed, 352 s
   PASS  gatesim      24 of 24 items passed, 416 s
   PASS  ir           2 of 2 items passed, 477 s
   PASS  drc          3 of 3 items passed, 552 s
   PASS  mutants      2 of 2 items passed, 588 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 62 s
   PASS  record       25 of 25 items passed, 0 s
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
   SIGNOFF PASS kalonji_occ-m256: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels

The other 18 checks passed as in run F12. Frozen layout (release 1.7 is
a new layout, not an ECO), antenna rules (none in the kit), rebuilt
views (none listed) and lower levels (no hardened block inside) were
not applicable.
