.. ==================================================================
.. r7-release.rst   Release bars on the release 1.6 layout of run F11
.. ==================================================================

==================================
Run R7: release bars for 1.6
==================================

The sign-off command was run with its release bars on the release 1.6
build of run F11 (``signoff run signoff/kalonji_occ_east.toml --release
-j 8``, commit d86a821, 10 minutes 38 seconds). It gave SIGNOFF PASS,
exit status 0, with no failing or open line (excerpt of its output):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  bench        15 of 15 items passed, 274 s
   PASS  power        3 of 3 items passed, 426 s
   PASS  gatesim      24 of 24 items passed, 426 s
   PASS  drc          3 of 3 items passed, 531 s
   PASS  ir           2 of 2 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 558 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 73 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_block_cycles=64 bench_latency_min_cycles=13
   bench_latency_max_cycles=13 synth_cells=28356 die_area_um2=33450
   core_area_um2=31867 cell_area_um2=5706.9 wire_length_um=2.7094e+05
   power_mw=69.412 period_ns=0.943 setup_slack_ns=0.035867
   hold_slack_ns=0.010801 timed_endpoints=41605 exceptions=6
   excepted_endpoints=4 max_delays_ns=10.943 blocks_per_us=16.569
   latency_spread_cycles=0 cell_power_mw=12.312
   SIGNOFF PASS kalonji_occ-east: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels

The other 19 checks passed as in run F11. Frozen layout (release 1.6 is
a new layout, not an ECO), antenna rules (none in the kit), rebuilt
views (none listed) and lower levels (no hardened block inside) were
not applicable.
