.. ==================================================================
.. k1-gated.rst   Run record K1, release 1.8 with gated SRAM clocks
.. ==================================================================

==========================================================
Run record K1: release 1.8, gated SRAM clocks
==========================================================

Release 1.8 is release 1.7 (run J1a) with each of its five SRAM clock
pins behind a clock gate of its own, enabled by the register that
drives the macro's ce_in (Kalonji-OCC plan, section 16; Kalonji-OCC
interface, section 9). Its sources are built in ``build/gated/src`` by
``make gated-src`` from release 1.7's sources and the ``gated/``
overlay, and its targets stand in ``signoff/kalonji_occ_gated.toml``
(name ``kalonji_occ-gated``), committed in 6440fdb before the first
layout run. Run K1y, from commit ba0bcea, is the release's layout and
meets every target. Up to the route stage it is run K1f (commit
ce80958), the first full layout, which missed the standard-cell power
and cell area targets.

1 Change and predicted saving
=============================

The SRAM views charge every clock edge whether the macro is accessed or
not, so each wrapper gates the macro clock with the register that
drives ce_in. ``make gated-sram-edges`` counts the edges at each
macro's clock pin in the RTL workload run of 5,811 cycles. Every edge
of release 1.8 comes with ce_in high and no access is lost. Release
1.7's RTL fails the same count, with 2,221, 2,023, 2,034, 2,309 and
5,661 edges at ce_in low. The count by macro:

=============  ==========  ==========  ================
Macro          Edges, 1.7  Edges, 1.8  Predicted saving
=============  ==========  ==========  ================
Lane 0         5,811       3,586       1.092 mW
Lane 1         5,811       3,784       0.995 mW
Lane 2         5,811       3,773       1.000 mW
Lane 3         5,811       3,498       1.135 mW
Vector FIFO    5,811       146         2.781 mW
All                                    7.004 mW
=============  ==========  ==========  ================

The power target was derived from the count's first form, which gave
7.009 mW: release 1.7's 73.716 mW less 0.9 x 7.009 mW is 67.408 mW.
The corrected count gives 7.004 mW, and the target was kept as
committed. Synthesis gives 28,963 cells, 9,499 registers and 16,375.4
um2 with the macros, against release 1.7's 28,814, 9,499 and 16,362.6
um2. Besides the five gates, the mapping of the logic moved by 144
cells, and the area rose by 12.9 um2.

2 Runs
======

Each SRAM clock feed ends in its gate, which drives a BUFx12f beside
the pin. The gate adds delay ahead of the macro clock, and every SRAM
input has 50 ps of hold, so the clock stage reports the SRAM-input hold
class at FF before any hold repair. That class judged runs K1a to K1i
and K1u. The other runs after K1f repeated the route stage on K1f's
clock-tree database, unless the table says otherwise, and were judged
by the power recovery's finish step and the cell area. The runs:

=====  ==========================================  ====================================  ====
Run    Change                                      Result                                Kept
=====  ==========================================  ====================================  ====
K1a    Gate in release 1.7's feed, unchanged       -9.5 ps (lane 3), 694 inputs under    no
       (clock stage only)                          10 ps, 282 under 0
K1b    One repeater fewer on every feed            +1.3 ps (lane 3), 273 under 10 ps     no
K1c    Lanes 2, 3 and vector fed from the root     -33.8 ps                              no
       buffer clkbuf_0_clk, 243 to 268 um away
       with 5 or 6 repeaters
K1d    K1b and K1c together                        -23.5 ps                              no
K1e    Two repeaters fewer                         +12.6 ps, every input passes, but     no
                                                   83.9 ps of SS slew at the vector
                                                   gate and 61 to 68 ps at the first
                                                   repeaters
K1f    A feed whose inputs keep under 12 ps of     +1.3 ps (lane 3, 250 under 10 ps),    yes
       hold loses a repeater while every feed pin  lane 2 +8.0 ps (23 under 10 ps)
       keeps its SS slew within 55 ps
K1g    K1f with BUFx24 repeaters                   -10.5 ps                              no
K1h    K1f with BUFx16f repeaters                  -3.1 ps                               no
K1i    K1f with the first repeater 5 um from the   82.3 ps of slew, result equal to      no
       feed where one is dropped                   K1f
K1j    Recovery setup margin 15 ps                 Recovery taken back                   no
K1k    Recovery setup margin 25 ps                 Recovery taken back                   no
K1l    Recovery called twice                       Recovery taken back                   no
K1m    Recovery priced vectorless instead of the   Recovery taken back                   no
       workload VCD
K1n    The 20 SRAM feed cells (repeaters, gates,   Recovery taken back                   no
       drivers) held
K1o    Recovery without cell moves                 Recovery taken back                   no
K1p    Recovery by sizing and Vt swaps alone       Recovery taken back                   no
K1q    Area weighted 1 against power in the        Recovery taken back                   no
       recovery
K1r    Area weighted 3 against power and 6         Recovery taken back                   no
       against the period
K1s    The five SRAM gates bypassed before the     Nothing to change (0 cells),          no
       recovery                                    nothing taken back
K1t    Release 1.8's netlist through release       Recovery taken back                   no
       1.7's clock and route stages (no gated
       feed, the gates left without load)
K1u    Clock stage with one delay buffer on the    BUFx4f: lane 3 +5.5 ps, +8.4 ps at    no
       write-register branch of lanes 2 and 3      global route, 5,866.4 um2 at route.
       (after u_lane2.u_gate_write and             BUFx2: +6.9 and +10.3 ps,
       u_lane3.u_gate_write)                       5,906.8 um2
K1v    First setup repair at 30 ps instead of      Recovery saved no area (-0.0%) and    no
       20 ps                                       was taken back, 5,860.5 um2 at
                                                   route
K1w    Recovery without downsizing                 Recovery taken back                   no
K1x    Recovery at the clock-tree stage, on        Nothing to change on release 1.8's,   no
       release 1.8's and on J1a's database         taken back on J1a's
K1y    Logic cells with over 40 ps of setup        17,294 cells to RVT, every target     yes
       slack to RVT after the recovery             met, SIGNOFF PASS
=====  ==========================================  ====================================  ====

K1b to K1e ran with switches of the clock stage that commit 4bf86c0
held and commit ce80958 removed. K1g to K1x ran with temporary edits of
the stage scripts (environment switches) that were not kept in the
repository. K1y's switch is kept in commit ba0bcea. The feed one level
higher (K1c) brought the macro edges later, not earlier, and the
stronger repeaters of K1g and K1h loaded the stage before them, which
also gave later edges. K1e failed the 60 ps clock-slew limit at the
vector gate's clock pin, 118.8 um from its feed with no repeater. In
K1f lane 1 goes from 4 to 3 repeaters and lanes 2 and 3 from 3 to 2.
Lanes 2 and 3 stop there, because one repeater fewer gives 58.6 and
62.3 ps of slew. Release 1.7's feeds reached 45.5 ps. Lane 0 and the
vector feed keep release 1.7's rule. K1f was taken through routing and
sign-off, and K1y keeps its clock stage.

3 Power recovery
================

In release 1.7 (run J1a) the route stage's power recovery resized
21,615 cells in its finish step, 668 up, 2,214 down and 18,733 to
another Vt (mostly RVT), and the step was kept. In K1f the router took
the step back whole (its log says that the repair saved no area or
cost slack; the line stands in the tools README), and it did so again in every run that
varied the recovery: K1j to K1r, K1v and K1w.

The gated feed is not the cause. With the five gates bypassed (K1s)
the finish step found nothing to change, and with release 1.8's netlist
taken through release 1.7's clock stage, with no gated feed at all
(K1t), the step was taken back as in K1f. Nor does release 1.7's
database keep the recovery reliably. Run at the clock-tree stage (K1x),
the recovery found nothing to change on release 1.8's database and was
taken back on J1a's as well (WNS 19.3, TNS -1.2 by its log). The
acceptance is therefore fragile on release 1.7 too. Its route stage
happened to keep the step, and the flow does not control whether it is
kept. Why the router takes the step back was not found.

4 Logic Vt rule
===============

The route stage gives a register whose paths in and out keep twice the
recovery's 20 ps margin the RVT SDFHx1. K1y applies the same rule to
the logic after the recovery. An LVT or SLVT logic cell whose output
keeps more than 40 ps of setup slack becomes its RVT twin. The cells
with the most slack go first, and each cell's slack is read again just
before its swap, so that earlier swaps can hold a later one back. XOR
and XNOR cells stay, because their RVT views lack arcs at FF, and clock
cells, hold buffers, spare cells and cells held by dont_touch are left.
The rule is switched on by LOGIC_VT_RECOVERY=1 in ``flow/gated.mk``
alone. Release 1.7's route stage is unchanged by it, and its route DEF
was rebuilt byte-equal. K1y's route log:

::

   route: 17294 logic cells to RVT of 18935 with over 40 ps

The route stage of K1y inserted 822 hold buffers, against 968 in K1f.
At sign-off the effect of the rule against K1f is:

==============================  ===============  ===============
Figure                          K1f              K1y
==============================  ===============  ===============
RVT share                       39.9%            80.3%
Other logic                     3.208 mW         3.140 mW
Hold buffers                    1,296            1,116
SRAM-input hold buffers         306              236
Hold-buffer power               0.322 mW         0.285 mW
Standard-cell power             12.302 mW        12.218 mW
Cell area, spares included      5,872.6 um2      5,857.5 um2
Setup at SS                     +34.3 ps         +39.7 ps
Hold at FF                      +10.1 ps         +9.5 ps
==============================  ===============  ===============

Standard-cell power and cell area now meet their targets of 12.243 mW
and 5,859.2 um2, by 0.025 mW and 1.7 um2.

5 SRAM-input hold before repair
===============================

The first clock-tree run had to leave no SRAM input under 10 ps of
hold (Kalonji-OCC plan, section 16.3; Kalonji-OCC design review,
section 4, finding V3). That bar is not met. After the attempts K1b to
K1i, K1f's clock stage, which K1y shares, left lane 3 at +1.3 ps with
250 inputs under 10 ps and lane 2 at +8.0 ps with 23. A delay buffer on
the write-register branches of lanes 2 and 3 (K1u) brought lane 3 to
+5.5 or +6.9 ps only and did not lower the cell area, so it was not
kept. Routing went on, and 236 SRAM-input hold buffers stand at K1y's
sign-off. The clock stage's report (``cts/sram_hold.txt``):

::

   SRAM                       inputs  worst ps    <10     <0  clk FF ps  launch FF
   u_lane3.u_sram.u_ram          266      +1.3    250      0      144.4      148.3
   Total                        1138      +1.3    273      0

The route stage reports the same class at global route, before any
repair (``route/sram_hold.txt``), with equal figures in K1f and K1y.
Release 1.7's report was made by running release 1.7's route stage
again from its clock-tree database with the committed scripts, and its
route DEF came out byte-equal to J1a's. The worst input of each macro,
with the clock arrivals at FF that set it, in ps:

======  =========  ========  ======  ======  =========  ======  ======
SRAM    1.8 worst  1.8       1.8     1.8     1.7 worst  1.7     1.7
                   under     clock   launch             clock   launch
                   10 ps
======  =========  ========  ======  ======  =========  ======  ======
Lane 0  +18.9      0         118.9   145.5   +48.6      103.5   159.7
Lane 1  +18.9      0         122.3   150.0   +36.7      114.6   159.0
Lane 2  +9.7       2         140.8   152.7   +22.1      139.7   158.7
Lane 3  +4.5       218       140.1   147.2   +23.4      141.2   162.7
Vector  +43.6      0         100.6   147.9   +71.3      86.1    165.7
======  =========  ========  ======  ======  =========  ======  ======

Release 1.8 has 1,138 SRAM inputs, 220 of them under 10 ps and none
under 0. Release 1.7 has none under 10 ps. Release 1.7 needed no
SRAM-input hold buffer because each macro's edge came 19 to 80 ps
before that of its launching registers, the SRAM feeds leaving the
early free-clock buffers of release 1.2's flow variant. In release 1.8
the macro edges of lanes 2 and 3 lie within about 1 ps of release
1.7's, but this layout's register tree clocks the launching registers
of their worst inputs 6.0 and 15.5 ps earlier.

The hold deficit by class at global route, before repair, against the
10 ps margin (``route/hold_deficit.txt``), gives endpoints under 10 ps,
those below 0, the worst slack and the deficit:

=====================  ================================  ================================
Class                  Release 1.7, J1a                  Release 1.8, K1f and K1y
=====================  ================================  ================================
SRAM inputs            0                                 220, 0, +4.5 ps, 461.9 ps
Scan inputs            110, 8, -13.1 ps, 454.4 ps        130, 10, -14.2 ps, 435.9 ps
Port paths             394, 343, -42.1 ps, 11,943.4 ps   419, 383, -41.6 ps, 14,262.6 ps
Register to register   449, 75, -7.7 ps, 1,882.0 ps      235, 13, -5.2 ps, 724.0 ps
All                    953, 426, 14,279.8 ps             1,004, 406, 15,884.4 ps
=====================  ================================  ================================

The route stage's repairs ahead of the closing hold repair mended the
SRAM class in both runs, so none of it was left for the closing repair
(``route/hold_deficit_left.txt``).

6 Clock feeds
=============

The feed of each macro in K1f's clock stage, which K1y shares, with
release 1.7's (run J1a) and the macro clock's arrival in the clock
stage's report, is given below. The repeater count in parentheses is
what release 1.7's rule would give. Each gate stands 0.54 to 0.81 um
from its driver.

======  =================  ======  =========  ========================  =======  =======  =======
SRAM    Release 1.8 feed   Length  Repeaters  Release 1.7 feed,         1.8 at   1.8 at   1.7 at
                                              repeaters                 FF       SS       FF
======  =================  ======  =========  ========================  =======  =======  =======
Lane 0  clkbuf_0_clk       148.4   3          clkbuf_0_clk, 3           116.6    164.0    101.0
                           um
Lane 1  clkbuf_0_clk       173.5   3 (4)      clkbuf_0_clk, 4           121.6    170.7    114.1
                           um
Lane 2  clkbuf_1_0__f_clk  134.4   2 (3)      clkbuf_2_1__f_clk, 1      141.0    193.4    138.9
                           um
Lane 3  clkbuf_1_0__f_clk  159.5   2 (3)      clkbuf_2_1__f_clk, 1      144.4    197.9    141.3
                           um
Vector  clkbuf_1_0__f_clk  21.5    0          clkbuf_0_clk, 2           102.3    143.0    87.2
                           um
======  =================  ======  =========  ========================  =======  =======  =======

Arrivals are in ps. The macro edges at FF come 2.1 to 15.6 ps later
than release 1.7's at the same stage, and release 1.7's arrivals at SS
are not given here. The launching registers of the SRAM inputs are
clocked at 142.2 to 151.3 ps at FF in K1f's clock stage (141.7 to
149.3 ps in K1a), against 157.7 to 164.2 ps in release 1.7's. Setup at
SS in the clock stage is +20.0 ps, against +19.3 ps for release 1.7 at
the same stage.

7 Results against release 1.7
=============================

K1f's sign-off run (``signoff run``, six threads) gave SIGNOFF FAIL on
the goals, with cell power 12.302 mW against 12.243 and cell area
5,872.6 um2 against 5,859.2, and both goals became rows of
``signoff/pending`` (commit 3deaf1b). The first sign-off run on K1y's
build failed on the goals check alone, since both pending rows had
nothing left failing under them and the command asks for such a row to
be removed. The rows were removed in commit c6f5a98. The run with
``--record`` on K1y's build then wrote the figures to
``runs/signoff.csv`` (commit 68071f1) and ended:

::

   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS kalonji_occ-gated: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check does not apply in the run that writes the figures.
K1y's figures against K1f's and release 1.7's (run J1a):

==============================  ===============  ===============  ===============  ===========
Figure                          Release 1.7,     Release 1.8,     Release 1.8,     Target
                                J1a              K1f              K1y
==============================  ===============  ===============  ===============  ===========
Setup at SS (ps)                +30.8            +34.3            +39.7            >= +25
Hold at FF (ps)                 +10.7            +10.1            +9.5             >= +5
Hold at SS, TT (ps)             +32.4, +19.8     +32.2, +19.7     +23.3, +16.2
Total power at the workload     73.716           66.797           66.712           <= 67.408
(mW)
Standard-cell power (mW)        12.155           12.302           12.218           <= 12.243
SRAM power (mW)                 61.561           54.495           54.494
SRAM power stated (mW)          46.4             46.4             46.4
SRAM power of the views (mW)    15.161           8.095            8.094
Leakage (mW)                    0.662            0.669            0.673
Cell area, spares included      5,804.1          5,872.6          5,857.5          <= 5,859.2
(um2)
Placed cells                    32,737           32,765           32,611
Synthesized cells (report)      28,809           28,958           28,958
Routed wire (mm)                239.8            241.2            241.2
SLVT share                      2.4%             2.7%             7.0%             <= 32%
RVT share                       67.0%            39.9%            80.3%
Static IR drop                  0.71% (4.97 mV)  0.66% (4.62 mV)  0.66% (4.62 mV)  <= 3%
Hold buffers                    1,455            1,296            1,116            <= 2,200
SRAM inputs                     0                306              236
Scan inputs                     66               81               97
Port inputs                     650              706              643
Register to register            739              203              140
==============================  ===============  ===============  ===============  ===========

The total power meets its target of 67.408 mW with 0.696 mW to spare.
The SRAM views' part falls by 7.067 mW against the 7.004 mW that the
RTL count predicts, where 6.30 mW (0.9 x the prediction) was needed.
The IR analysis charges the SRAMs the stated 46.4 mW, unchanged. The
power of each SRAM in the views (``reports/power_breakdown.txt``), in
mW:

=============  ========  =========  =======  ======  ======  =========
SRAM           Internal  Switching  Leakage  1.8     1.7     Predicted
                                             total   total   saving
=============  ========  =========  =======  ======  ======  =========
Lane 0         1.772     0.035      0.129    1.936   3.046   1.092
Lane 1         1.868     0.038      0.129    2.036   3.052   0.995
Lane 2         1.863     0.040      0.129    2.031   3.041   1.000
Lane 3         1.729     0.032      0.129    1.890   3.039   1.135
Vector FIFO    0.072     0.000      0.129    0.201   2.982   2.781
All            7.305     0.145      0.644    8.094   15.161  7.004
=============  ========  =========  =======  ======  ======  =========

Each macro's total equals K1f's. The clock edges at each macro pin in
the sign-off power run of the routed netlist equal the RTL count
exactly, for every macro, and each macro's edges a cycle equal its
ce_in duty (``make gated-sram-activity``, tolerance 10 edges). Release
1.7's power run fails the same check with 5,811 edges at each macro.
The check on K1y:

::

   macro        edges/cycle  routed    RTL  differ ce_in high
   lane 0            0.6171    3586   3586      +0      0.617
   lane 1            0.6512    3784   3784      +0      0.651
   lane 2            0.6493    3773   3773      +0      0.649
   lane 3            0.6020    3498   3498      +0      0.602
   vector FIFO       0.0251     146    146      +0      0.025
   sram-activity: PASS, every macro's clock edges in the power run lie within 10 of the RTL run's

The standard-cell power by group (``make power-breakdown``), in mW:

==========================  ===========  ===========  ===========
Group                       Release 1.7  K1f          K1y
==========================  ===========  ===========  ===========
Flip-flops                  6.072        6.011        6.029
Clock tree and clock gates  2.777        2.719        2.721
Other logic                 3.011        3.208        3.140
Hold buffers                0.252        0.322        0.285
Spare cells                 0.043        0.043        0.043
Standard cells              12.155       12.302       12.218
==========================  ===========  ===========  ===========

Other logic still draws 0.129 mW more than in release 1.7, and the
hold buffers 0.033 mW more. The 236 SRAM-input hold buffers stand
where release 1.7 had none, and synthesis adds 12.9 um2. The
hold-buffer report (``reports/hold_buffers.txt``) on the SRAM class,
whose least slack after repair is +18.1 ps:

::

   Class                  Buffers HB1xp67 HB2xp67 HB3xp67 HB4xp67   BUF Endpoints
   SRAM inputs                236       0     174       0       0    62       236

The routed wire by layer:

=====  ===========  ===========  ===========
Layer  Release 1.7  K1f          K1y
=====  ===========  ===========  ===========
M2     31.7 mm      31.4 mm      31.7 mm
M3     63.5 mm      65.1 mm      65.3 mm
M4     43.1 mm      43.5 mm      43.7 mm
M5     47.8 mm      47.8 mm      48.3 mm
M6     34.4 mm      32.4 mm      32.1 mm
M7     19.3 mm      20.9 mm      20.2 mm
All    239.8 mm     241.2 mm     241.2 mm
=====  ===========  ===========  ===========

.. image:: ../doc/layout_gated.png
   :width: 360

The picture is K1y's routed layout (``make gated-picture``).

8 Worst paths
=============

The five worst setup paths at SS (``reports/paths_func_SS_setup.txt``)
are adder trees of the vertical filters, as in release 1.7, away from
the SRAMs. The fourth enters ``u_vfilter2`` from the horizontal filter
``u_hfilter2``. Each runs 21 to 26 stages, mostly full adders and
majority gates, in one cycle. A carry-save form of the second stage
would be tried next if the margin had to grow, as for release 1.7 (run
record J1).

=====  =========  ======================================================
Rank   Slack      Path
=====  =========  ======================================================
1      +39.7 ps   u_vfilter2.first_inner[0] to u_vfilter2.second_sum[19]
2      +40.0 ps   u_vfilter3.first_inner[32] to u_vfilter3.second_sum[59]
3      +41.9 ps   u_vfilter2.first_inner[0] to u_vfilter2.second_sum[18]
4      +42.7 ps   u_hfilter2.h_pass[1] (copy 5) to
                  u_vfilter2.first_inner[14]
5      +43.8 ps   u_vfilter1.first_inner[1] to u_vfilter1.second_sum[18]
=====  =========  ======================================================

The five worst hold paths at FF (``reports/paths_func_FF_hold.txt``)
are direct scan links from one register's output to the next one's
scan input, with 26 to 29 ps of clock skew and no cell between them. A
delay cell on the link, or another chain order, would be tried next.

=====  =========  ======================================================
Rank   Slack      Path
=====  =========  ======================================================
1      +9.5 ps    u_vfilter3.first_middle[50] to
                  u_vfilter3.first_outer[61] (scan input)
2      +10.0 ps   u_vfilter0.first_middle[2] to
                  u_vfilter0.first_outer[64] (scan input)
3      +10.0 ps   u_vfilter0.first_inner[16] to
                  u_vfilter0.first_outer[1] (scan input)
4      +10.1 ps   u_vfilter2.first_middle[48] to
                  u_vfilter2.first_inner[50] (scan input)
5      +10.1 ps   u_vfilter3.first_middle[48] to
                  u_vfilter3.first_inner[50] (scan input)
=====  =========  ======================================================

9 What failed or went unchecked
===============================

* The clock stage's bar of no SRAM input under 10 ps is missed on lanes
  2 and 3 (section 5), and its setup at SS, +20.0 ps, is under the
  +25 ps that the plan asks of the same run (Kalonji-OCC plan, section
  16.3), as release 1.7's +19.3 ps was. Routing went on with K1f's
  clock stage, which K1y keeps.
* Why the router takes the power recovery's finish step back on
  release 1.8's database, and on J1a's at the clock-tree stage, was not
  found. The logic Vt rule of K1y stands in for the recovery's Vt moves
  and does no resizing.
* Cell power and cell area meet their targets by 0.025 mW and 1.7 um2.
* Why setup at SS rose from +34.3 to +39.7 ps, and the SLVT share from
  2.7% to 7.0%, between K1f and K1y was not traced.
* Which of the route stage's repairs inserted the 236 SRAM-input hold
  buffers was not traced.
* The SRAM timing views are typical only, so the SRAM-input hold and
  setup figures and the macro power are estimates.
* K1y's sign-off ran on the working build. No ``make signoff`` from a
  clean checkout has yet given a result for release 1.8.
* The edits of K1g to K1x were not kept in the repository, and the
  switches of K1b to K1e were removed in ce80958, so those runs cannot
  be repeated from the current commit.
