.. ==================================================================
.. r10-release.rst   Release bars on the release 1.9 layout of run F14
.. ==================================================================

==================================
Run R10: release bars for 1.9
==================================

The sign-off command was run with its release bars on the release 1.9
build of run F14 (``signoff run signoff/kalonji_occ_dg_gated.toml
--release -j 8``, commit 544b8ab, about 10 minutes 20 seconds by the
times of its files). It gave SIGNOFF PASS, exit status 0, with no
failing or open line (excerpt of its output):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  bench        15 of 15 items passed, 168 s
   PASS  power        3 of 3 items passed, 295 s
   PASS  macros       11 of 11 items passed, 313 s
   PASS  gatesim      24 of 24 items passed, 359 s
   PASS  ir           2 of 2 items passed, 396 s
   PASS  drc          3 of 3 items passed, 521 s
   PASS  mutants      2 of 2 items passed, 542 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 67 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_block_cycles=64 bench_latency_min_cycles=13
   bench_latency_max_cycles=13 synth_cells=28424 die_area_um2=33459
   core_area_um2=31876 cell_area_um2=5849 wire_length_um=2.6165e+05
   power_mw=55.413 period_ns=0.943 setup_slack_ns=0.036418
   hold_slack_ns=0.009011 timed_endpoints=41611 exceptions=6
   excepted_endpoints=4 max_delays_ns=10.943 blocks_per_us=16.569
   latency_spread_cycles=0 cell_power_mw=12.22
   SIGNOFF PASS kalonji_occ-dg-gated: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels

The other 18 checks passed as in run F14. Frozen layout (release 1.9 is
a new layout, not an ECO), antenna rules (none in the kit), rebuilt
views (none listed) and lower levels (no hardened block inside) were
not applicable. The three faults are the gate faults of the
configuration (Kalonji-OCC verification, section 16), each caught by
the locked bench.
