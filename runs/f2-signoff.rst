.. ==================================================================
.. f2-signoff.rst   Closing sign-off run from a clean checkout
.. ==================================================================

=========================================
Run F2: closing sign-off, clean checkout
=========================================

Run F2 is ``make signoff`` on a clean checkout of commit 50fac53 with
an empty build folder: synthesis, layout to GDS, views, the whole
sign-off command (``-j 8``, every layout stage at four threads), the
own checks with their faults and the path reports. It took
24 minutes. A candidate run of the same flow at commit ac699b8
had failed only the record check, because setup had moved from the
F1 figure by more than 2% of the period. Its figures were recorded with
``--record`` (``runs/signoff.csv``), and run F2 repeats them.

1 Clock slew at the SRAM drivers
================================

The own clock slew check, new in this run, failed on the layout of
run F1 at four SRAM clock driver inputs and one tree buffer. The SRAM
clock drivers of lanes 1 and 2 hung on one feed net, driven by a
single BUFx12f at (90, 104) um, up to 94 um from the drivers at the top
of the lane channels, with 28 fF of wire. The drivers are added after
the tree is built, so nothing had buffered that net. The SRAMs of one
lane now share a feed chosen from the pair's midpoint, and BUFx12f
repeaters split the way into spans of 40 um at most, across and then up
the lane channel (one repeater in lanes 0 and 1, two in lanes 2 and 3).

==========================  =====================  =====================
Worst slew at SS            F1                     F2
==========================  =====================  =====================
SRAM driver inputs          87.4 ps                35.4 ps
Tree buffers                60.2 ps                47.0 ps
Clock gates                 53.6 ps                47.3 ps
Register clock pins         46.0 ps                46.7 ps
SRAM clock pins             28.3 ps                28.1 ps
==========================  =====================  =====================

A trial that took the feed one tree level higher, to bring the SRAM
edge earlier, saved about 210 hold buffers at the clock tree stage but
lost 20 ps of setup there, and was not kept.

2 Verdict
=========

The verdict lines of run F2 are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  crossings    3 of 3 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  electrical   13 of 13 items passed, 129 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  slack        36 of 36 items passed, 132 s
   PASS  corners      11 of 11 items passed, 135 s
   PASS  placement    4 of 4 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  bench        15 of 15 items passed, 277 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  exceptions   3 of 3 items passed, 351 s
   PASS  constrained  19 of 19 items passed, 351 s
   PASS  clocks       10 of 10 items passed, 351 s
   PASS  sdc          20 of 20 items passed, 352 s
   PASS  power        3 of 3 items passed, 431 s
   PASS  routing      6 of 6 items passed, 458 s
   PASS  macros       11 of 11 items passed, 507 s
   PASS  gatesim      24 of 24 items passed, 510 s
   PASS  ir           2 of 2 items passed, 572 s
   PASS  rtl          7 of 7 items passed, 615 s
   PASS  drc          3 of 3 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 660 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kalonji_occ: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

3 Worst paths
=============

The five worst setup paths at SS in mode func are listed below, from
``make reports``, whose worst slack equals the sign-off command's.
Skew is the capture clock latency less the launch latency.

====  ========  ===========================================  ======  ======  =========================================
Rank  Slack     Path                                         Stages  Skew    Cause
====  ========  ===========================================  ======  ======  =========================================
1     +64.1 ps  u_vfilter0.first_inner[16] to                22      -33.7   Second filter stage, first_outer +
                u_vfilter0.second_sum[39]                                    20 middle - 5 inner + 512 in one cycle,
                                                                             a carry chain of 11 FAx1
2     +66.4 ps  u_offset.phase_product[2][2] to              23      -27.6   Vector scaling, product to whole
                u_offset.whole[2][2][9]                                      sample part, 8 FAx1 and the rounding
3     +66.4 ps  u_vfilter0.first_inner[48] to                22      -34.8   As rank 1, 15 FAx1
                u_vfilter0.second_sum[79]
4     +66.8 ps  u_vfilter3.first_inner[0] to                 22      -33.4   As rank 1, lane n+2
                u_vfilter3.second_sum[19]
5     +67.0 ps  u_hfilter3.h_pass[3] (copy 6) to             23      -48.2   Horizontal to vertical filter, launched
                u_vfilter3.first_middle[30]                                  from an ungated copy 48 ps late
====  ========  ===========================================  ======  ======  =========================================

The capture registers of ranks 1 to 4 sit one clock gate level below
their launch registers' gate, so their clock comes 28 to 35 ps earlier.

The five worst hold paths at FF in mode func are listed below. All are
scan links from QN straight to SI with no cell between, which func mode
times too. Clock to Q must cover the skew, the 8 ps uncertainty and the
hold time.

====  ========  ===========================================================  ======
Rank  Slack     Path                                                         Skew
====  ========  ===========================================================  ======
1     +8.6 ps   u_lane2.row_index[1] to u_hfilter2.first_outer[50] (SI)      21.4
2     +8.9 ps   u_lane3.read_pair[41] to u_lane3.read_pair[40] (SI)          29.1
3     +9.0 ps   u_vfilter1 rows[23] to rows[71] (SI), g_buffer[0]            24.5
4     +9.1 ps   u_lane2.write_data[200] to u_lane2.write_data[185] (SI)      29.5
5     +9.2 ps   u_vfilter0.first_outer[25] to u_vfilter0.first_outer[23]     24.4
                (SI)
====  ========  ===========================================================  ======

In mode shift the worst setup path is ``fill_valid`` into the enable of
the clock gate ``u_fill_in.g_skid[1].u_gate`` at +6,649.2 ps (10 ns
period), and the worst hold path is rank 1 above at +8.6 ps, because
both modes time the same SI pins.

4 Hold buffers
==============

The hold buffers (every HB1xp67 to HB4xp67 cell and every buffer that
hold repair named) were followed to the endpoints that they serve, at
FF in mode func. A buffer that serves several classes is counted once,
in the order of the table (18 buffers).

=====================  ========  =========  =======  ===========  ==================================================
Class                  Buffers   Endpoints  Skew     Slack        Cause
=====================  ========  =========  =======  ===========  ==================================================
SRAM inputs            1,771     1,114      +19.5    +9.9 ps      The SRAM view asks 50 ps of hold at every corner,
                                                                  and the write data and controls come straight
                                                                  from the write registers
Scan inputs            461       401        +25.3    +13.5 ps     Chain links from QN to SI with no logic between
Port inputs            913       660        +21.9    +9.5 ps      Minimum input delay 0 at the mean register
                                                                  clock, and the skid registers behind fill_data
                                                                  and vec_data clocked later
Register to register   1,293     945        +24.4    +16.0 ps     Short transfers between clock gate branches,
                                                                  mostly fill lane buffers into the lanes' write
                                                                  registers
Total                  4,438     3,110
=====================  ========  =========  =======  ===========  ==================================================

Skew is the median over the class of the capture clock less the launch
clock, in ps. The SRAM inputs took 599 more buffers than on the layout
of run F1, because the repeaters put the SRAM clock about 4 ps later at
FF. The F1 record gave 4,428 hold buffers; the same report on the F1
layout counts 3,949, and the source of the earlier figure could not be
traced in the logs.

5 Figures
=========

The main figures of runs F1 and F2 are listed below.

==========================  =====================  =====================
Figure                      F1                     F2
==========================  =====================  =====================
Setup slack, func, SS       +33.8 ps               +64.1 ps
Hold slack, func, FF        +8.7 ps                +8.6 ps
Setup slack, shift, SS      +6.64 ns               +6.65 ns
Clock skew, slew            43.4 ps, 32.4 ps       37.7 ps, 38.3 ps
Worst clock pin slew, SS    87.4 ps (own check)    47.3 ps
Placed cells                34,480                 34,742
Hold buffers (report)       3,949                  4,438
SLVT share                  3.1%                   3.4%
Power, workload             70.6 mW                70.6 mW
Static IR drop              1.07% (7.5 mV)         1.12% (7.8 mV)
DRC markers judged          0                      0
==========================  =====================  =====================

Notes that the run printed: paths touching the SRAMs are estimates,
since their timing views are typical only. The DRC deck ran on 71 of
the die's 352 windows, and 42,696 markers lie in 13 rules that stock
blocks also break, which it does not judge. The SRAMs are black boxes
of their LEF pins in DRC and LVS, and ASAP7 has no LVS deck, so the GDS
metal was traced to the cells' pins. The lock check needs the locked
limits' source, which a clean checkout does not have, and was run
apart (``signoff run --only lock,design,bench``, pass).
