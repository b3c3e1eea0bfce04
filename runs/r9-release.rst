.. ==================================================================
.. r9-release.rst   Release bars on the release 1.8 layout of run F13
.. ==================================================================

==================================
Run R9: release bars for 1.8
==================================

The sign-off command was run with its release bars on the release 1.8
build of run F13 (``signoff run signoff/kalonji_occ_gated.toml
--release -j 6``, commit 68071f1, 12 minutes 18 seconds). It gave
SIGNOFF PASS, exit status 0, with no failing or open line (excerpt of
its output):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  bench        15 of 15 items passed, 364 s
   PASS  macros       11 of 11 items passed, 373 s
   PASS  power        3 of 3 items passed, 419 s
   PASS  gatesim      24 of 24 items passed, 503 s
   PASS  ir           2 of 2 items passed, 553 s
   PASS  drc          3 of 3 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 666 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 67 s
   PASS  record       25 of 25 items passed, 0 s
   figures: bench_block_cycles=64 bench_latency_min_cycles=13
   bench_latency_max_cycles=13 bench_straddle_block_cycles=64
   bench_straddle_fill_beats_per_cycle=1 synth_cells=28958
   die_area_um2=33459 core_area_um2=31876 cell_area_um2=5857.5
   wire_length_um=2.4121e+05 power_mw=66.712 period_ns=0.943
   setup_slack_ns=0.039672 hold_slack_ns=0.009532 timed_endpoints=42129
   exceptions=6 excepted_endpoints=4 max_delays_ns=10.943
   blocks_per_us=16.569 straddle_blocks_per_us=16.569
   straddle_fill_blocks_per_us=16.569 latency_spread_cycles=0
   cell_power_mw=12.218
   SIGNOFF PASS kalonji_occ-gated: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels

The other 18 checks passed as in run F13. Frozen layout (release 1.8 is
a new layout, not an ECO), antenna rules (none in the kit), rebuilt
views (none listed) and lower levels (no hardened block inside) were
not applicable. The three faults are the gate faults of the
configuration (Kalonji-OCC verification, section 15), each caught by
the locked bench.
