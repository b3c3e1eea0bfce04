.. ==================================================================
.. r5-release.rst   Release bars on the release 1.4 layout of run F8
.. ==================================================================

==================================
Run R5: release bars for 1.4
==================================

The sign-off command was run with its release bars on the release 1.4
build of run F8 (``signoff run signoff/kalonji_occ_dg.toml --release
-j 8``, commit 6ac0a82, 11 minutes 48 seconds while CI ran beside it).
It gave SIGNOFF PASS, exit status 0, with no failing or open line
(excerpt of its output):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        36 of 36 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  gatesim      24 of 24 items passed, 391 s
   PASS  drc          3 of 3 items passed, 619 s
   PASS  mutants      2 of 2 items passed, 634 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 68 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_block_cycles=64 bench_latency_min_cycles=13
   bench_latency_max_cycles=13 synth_cells=28356 die_area_um2=33459
   core_area_um2=31876 cell_area_um2=5794.1 wire_length_um=2.5944e+05
   power_mw=69.272 period_ns=0.943 setup_slack_ns=0.036708
   hold_slack_ns=0.006704 timed_endpoints=41605 exceptions=6
   excepted_endpoints=4 max_delays_ns=10.943 blocks_per_us=16.569
   latency_spread_cycles=0 cell_power_mw=12.208
   SIGNOFF PASS kalonji_occ-dg: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels

The other 21 checks passed as in run F8. Frozen layout (release 1.4 is
a new layout, not an ECO), antenna rules (none in the kit), rebuilt
views (none listed) and lower levels (no hardened block inside) were
not applicable.
