.. ==================================================================
.. r6-release.rst   Release bars on the release 1.5 layout of run F10
.. ==================================================================

==================================
Run R6: release bars for 1.5
==================================

The sign-off command was run with its release bars on the release 1.5
build of run F10 (``signoff run signoff/kalonji_occ_sg.toml --release
-j 8``, commit ff72d95, 9 minutes 45 seconds while CI ran beside it).
It gave SIGNOFF PASS, exit status 0, with no failing or open line
(excerpt of its output):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 92 s
   PASS  slack        36 of 36 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  power        3 of 3 items passed, 317 s
   PASS  gatesim      24 of 24 items passed, 350 s
   PASS  drc          3 of 3 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 522 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 58 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_block_cycles=64 bench_latency_min_cycles=13
   bench_latency_max_cycles=13 synth_cells=29791 die_area_um2=33459
   core_area_um2=31876 cell_area_um2=5986.8 wire_length_um=2.6647e+05
   power_mw=82.666 period_ns=0.8 setup_slack_ns=0.025116
   hold_slack_ns=0.009992 timed_endpoints=41433 exceptions=6
   excepted_endpoints=4 max_delays_ns=10.8 blocks_per_us=19.531
   latency_spread_cycles=0 cell_power_mw=14.982
   SIGNOFF PASS kalonji_occ-sg: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels

The other 20 checks passed as in run F10. Frozen layout (release 1.5 is
a new layout, not an ECO), antenna rules (none in the kit), rebuilt
views (none listed) and lower levels (no hardened block inside) were
not applicable.
