.. ==================================================================
.. m1-dg-gated.rst   Run record M1, release 1.9: gated SRAM clocks on
..                   the first chip's release
.. ==================================================================

==================================================================
Run record M1: release 1.9, gated SRAM clocks on release 1.4
==================================================================

Release 1.9 is release 1.4 (run F8, rebuilt byte-equal in F12 and F13)
with each of its nine SRAM clock pins behind a clock gate of its own,
enabled by the register that drives the macro's ce_in (Kalonji-OCC
plan, section 17; Kalonji-OCC interface, section 10). Its sources are
built in ``build/dg_gated/src`` by ``make dg-gated-src`` from release
1.4's patched sources and the ``dg_gated/`` overlay, and its targets
stand in ``signoff/kalonji_occ_dg_gated.toml`` (name
``kalonji_occ-dg-gated``), committed in fbf3a67 before the first layout
run. Run M0 is release 1.4 laid out again as the reference, run M1a the
first layout of release 1.9 and run M1b the release's layout, which
meets every target. Release 1.4's figures below are those of its
sign-off run in make signoff run F13, unless a stage of run M0 is named.

1 Change and predicted saving
=============================

The wrappers occ_sram_256x128 and occ_sram_256x64 put an occ_clock_gate
in front of the macro's clk, enabled by the lane's ``sram_enable``
(both banks of a lane) or the vector FIFO's ``ram_enable``, with test
enable scan_en (commit 16cb1ef). Synthesis gives 28,424 standard cells
and 9,358 registers against release 1.4's 28,356 and 9,358.

``make dg-gated-sram-edges`` (commit ac5cb20) runs release 1.4's
workload test on the RTL of releases 1.4 and 1.9 and counts the clock
edges at each macro's pin and the ce_in that it samples there. Release
1.4's run fails, with 2,794 edges at ce_in low at each window bank and
5,640 at the vector SRAM; release 1.9's passes. Over the run's 5,790
cycles, at 2.69 pJ a macro clock cycle and 943 ps:

===================  ==========  ==========  =======  ================
Macro                Edges, 1.4  Edges, 1.9  Removed  Predicted saving
===================  ==========  ==========  =======  ================
Each window bank     5,790       2,992       2,798    1.379 mW
(eight alike)
Vector FIFO          5,790       146         5,644    2.781 mW
All nine                                              13.809 mW
===================  ==========  ==========  =======  ================

The power target is release 1.4's 69.272 mW less 0.9 x 13.809 mW,
56.8439 mW, set as 56.843 mW.

2 Release 1.4's SRAM-input class, stage for stage
=================================================

Run M0 lays release 1.4 out again from its own synthesis in
``build/dg_gated/reference`` with the route stage saving its database
before hold repair (``make dg-gated-reference``, commit ccf09f4, and
again at 544b8ab with the route stage's Vt log). Both times its final
DEF equalled run F13's (SHA-256 d7c2c30e...), so the saved states are
release 1.4's own. ``flow/sram_hold_trace.tcl`` reports the SRAM-input
class of the clock stage's database (placement parasitics, which this
flow variant's clock stage uses; it repairs no hold) and of the
pre-hold database (global routes built again as the route stage builds
them). Its report of the pre-hold database equals the route stage's own
report line for line, for run M0 and run M1b alike, and so does its
report of M1b's clock-stage database the clock stage's own.

Worst hold slack at FF over each macro's inputs, with the inputs under
10 ps, and the clock arrivals at FF of the macro and of the launching
register of its worst path:

==========================  =====================================  =====================================
Macro                       Clock stage: worst, <10, clk, launch   Global route: worst, <10, clk, launch
==========================  =====================================  =====================================
Lane 0 even                 +40.6 ps, 0, 98.9, 147.1               +40.0 ps, 0, 100.8, 148.4
Lane 0 odd                  +43.6 ps, 0, 98.6, 151.6               +45.3 ps, 0, 100.5, 153.2
Lane 1 even                 +27.2 ps, 0, 116.1, 146.2              +29.7 ps, 0, 115.2, 147.7
Lane 1 odd                  +26.3 ps, 0, 115.7, 145.2              +29.4 ps, 0, 114.8, 147.1
Lane 2 even                 +7.0 ps, 4, 136.2, 146.2               +7.7 ps, 2, 135.7, 146.6
Lane 2 odd                  +6.2 ps, 55, 136.1, 145.4              +7.8 ps, 20, 135.6, 146.2
Lane 3 even                 -8.3 ps, 116, 153.9, 149.2             -3.1 ps, 100, 150.7, 149.9
Lane 3 odd                  -8.3 ps, 126, 153.6, 148.6             -2.7 ps, 124, 150.5, 150.5
Vector FIFO                 +56.6 ps, 0, 83.5, 148.4               +60.3 ps, 0, 80.1, 149.0
All 1,178 inputs            -8.3 ps, 301 under 10, 182 under 0     -3.1 ps, 246 under 10, 69 under 0
==========================  =====================================  =====================================

This answers why release 1.4 needed 335 SRAM-input hold buffers. Its
clock stage feeds every lane from one of the two earliest free-clock
buffers, and the feed's length grows from west to east: 131.5, 90.1,
137.6 and 185.1 um for lanes 0 to 3, with 3, 2, 3 and 4 repeaters. The
launching registers of every lane are clocked near 146 to 152 ps at
FF, so lane 3's macros, clocked at 150 to 154 ps, receive their edge
after the registers that write them, against 50 ps of macro hold, and
lane 2's, at 136 ps, keep under 10 ps. The route stage's first hold
repairs bring the class to 118 endpoints under 10 ps, all above 0,
before the closing hold repair (``route/hold_deficit_left.txt``). The
two stages differ by 55 inputs under 10 ps and by 5.2 ps at the worst:
the global routes make lane 3's macro edges 3 ps earlier and its
launching registers 1 to 2 ps later.

3 Runs
======

=====  =======  ===========================================  ==========================================  ====
Run    Commit   Change                                       Result                                      Kept
=====  =======  ===========================================  ==========================================  ====
M0     ccf09f4  Release 1.4 again, database saved before     Final DEF equal to F13's; the reference     yes
                hold repair                                  of section 2
M1a    ccf09f4  Gate in the driver's place (ICGx8DC beside   Setup +41.2 ps, hold +9.5 ps, power         no
                the pin, no BUFx12f), release 1.4's route    55.632 mW, cell power 12.438 mW over the
                stage unchanged                              12.4 mW target, area 5,864.2 um2
M1b    ee38872  M1a with release 1.8's logic Vt rule         Every target met: setup +36.4 ps, hold      yes
                (LOGIC_VT_RECOVERY), since the route         +9.0 ps, power 55.413 mW, cell power
                stage's power recovery changed no cell in    12.220 mW, area 5,849.0 um2
                M1a
M1c    scratch  M1b's route stage with its first setup       The first repair changed 2 cells, and the   no
                repair limited to failing paths              recovery, starting at +31.3 ps, still
                (``-few_cells``, a temporary edit), on       changed none; route stage only, not signed
                M1b's clock-tree database                    off
=====  =======  ===========================================  ==========================================  ====

M1a and M1b are equal up to the route stage. In M1a the route stage's
first setup repair, started with +20.4 ps against its 20 ps margin,
resized 1,430 cells (360 up, 26 down, 1,044 to another threshold
voltage) and took setup at the global routes to +94.4 ps; the power
recovery that follows then changed no cell and left the logic in LVT
and SLVT. In run M0 the same repair, started at +32.5 ps, changed no
cell, and the recovery moved 3,464 cells to RVT. The standard-cell
power of M1a stood 0.230 mW above release 1.4's, of which 0.167 mW in
repair buffers, 0.094 mW in logic and 0.074 mW in hold buffers, against
0.062 mW less in the clock tree, feeds and gates and 0.042 mW less in
the registers (sign-off power tables of F13's release 1.4 and of M1a). The plan (Kalonji-OCC
plan, section 17) lets release 1.8's logic Vt rule stand in where the
recovery is taken back, and M1b applies it: a logic cell whose output
keeps 40 ps becomes RVT, most slack first. It moved 17,417 cells and
took the cell power to 12.220 mW. No other setting was changed.

Run M1c asked whether M1a's first setup repair, which sized cells on
paths that met, is what leaves the recovery nothing to do. With that
repair limited to failing paths (a temporary edit of the route stage
in a scratch folder, not kept) it changed 2 cells, and the recovery,
started at +31.3 ps against its 20 ps margin, again changed none. The
first repair is therefore not the cause; the recovery changes no cell
on release 1.9's database either way, where on release 1.4's (M0),
started at +32.2 ps, it moved 3,464 cells to RVT.

4 Results against release 1.4
=============================

==================================  ====================  ====================  ====================
Figure                              Release 1.4 (F13)     M1a                   M1b (release 1.9)
==================================  ====================  ====================  ====================
Setup at SS                         +36.7 ps              +41.2 ps              +36.4 ps
Hold at FF                          +6.7 ps               +9.5 ps               +9.0 ps
Total power at the workload         69.272 mW             55.632 mW             55.413 mW
Standard-cell power                 12.208 mW             12.438 mW             12.220 mW
SRAM power (stated + views)         57.064 mW             43.194 mW             43.193 mW
Cell area, spares included          5,794.1 um2           5,864.2 um2           5,849.0 um2
Placed cells                        32,884                33,168                32,995
Wire length                         259.4 mm              261.5 mm              261.7 mm
SLVT / RVT share                    4.5% / 49.8%          5.9% / 36.0%          6.7% / 79.9%
Hold buffers                        1,673                 2,180                 2,071
IR drop                             1.02% (7.11 mV)       not read              0.98% (6.87 mV)
==================================  ====================  ====================  ====================

M1a's Vt shares and hold buffers come from the Vt check and the
hold-buffer report run afterwards on its saved build (``make reports``
and ``make check-vt`` with BUILD at the saved copy). Hold buffers by
class, from the hold-buffer report:

====================  ===========  ===========  ===========
Class                 Release 1.4  M1a          M1b
====================  ===========  ===========  ===========
SRAM inputs           335          228          217
Scan inputs           79           108          85
Port inputs           554          666          672
Register to register  705          1,178        1,097
All                   1,673        2,180        2,071
====================  ===========  ===========  ===========

The SRAM class shrank by 118, and the 2,071 buffers stand within the
bound of 2,200. The port and register classes grew because M1b's
register tree is later than release 1.4's: the mean register arrival
is 160.6 ps at FF and 258.8 ps at SS against 154.3 and 252.9 ps, and
the median launch of a register-to-register hold path 143.6 ps against
136.4 ps. The route stage of M1b also repaired hold in one closing pass
(1,750 buffers), where run M0 repaired part of it inside the second
setup repair; the deficits before repair are in section 5.

SRAM power by macro, at the workload (sign-off power table):

=================  ===========  ==========  ============  =========
Macro              Release 1.4  M1b         Saving        Predicted
=================  ===========  ==========  ============  =========
Each window bank   3.008 to     1.623 to    1.385 to      1.379 mW
                   3.014 mW     1.626 mW    1.388 mW
Vector FIFO        2.982 mW     0.201 mW    2.781 mW      2.781 mW
All nine           27.064 mW    13.193 mW   13.871 mW     13.809 mW
=================  ===========  ==========  ============  =========

M1a's macro powers equal M1b's within 0.001 mW. The measured saving
is 13.871 mW against 13.809 mW predicted (0.4% more). ``make dg-gated-sram-activity`` finds every macro's clock edges
in M1b's power run equal to the RTL count (2,992 at each window bank,
146 at the vector SRAM, 0 apart), and release 1.4's power run fails
the same check with 5,790 edges at each macro.

5 SRAM-input class and setup, stage for stage
=============================================

================================  =====================  =====================
Figure                            Release 1.4 (M0)       Release 1.9 (M1b)
================================  =====================  =====================
Clock stage: worst SRAM input     -8.3 ps (lane 3)       -2.5 ps (lane 3)
Clock stage: inputs under 10 ps   301 (182 under 0)      201 (9 under 0)
Clock stage: setup at SS          +29.2 ps               +22.5 ps
Global route: worst SRAM input    -3.1 ps (lane 3)       -4.3 ps (lane 3)
Global route: inputs under 10 ps  246 (69 under 0)       212 (29 under 0)
Global route: setup at SS         +32.5 ps               +20.4 ps
================================  =====================  =====================

At both stages every macro of lanes 0 to 2 and the vector SRAM keeps
15.9 ps or more in M1b, and lane 3 alone stays under 10 ps, as in
release 1.4. The worst setup into an SRAM input at SS is +495.3 ps in
M1b at global route. The setup figures are the design's worst, in the
vertical filters, not the SRAM paths. M1b's two stages differ by 11
inputs under 10 ps and by 1.8 ps at the worst, against release 1.4's 55
inputs and 5.2 ps.

Hold at global route before repair, by class, with a 10 ps margin
(``route/hold_deficit.txt``):

====================  ==========================  ==========================
Class                 Release 1.4 (M0)            M1b
====================  ==========================  ==========================
SRAM inputs           246 endpoints, 1,800.8 ps   212 endpoints, 1,581.2 ps
Scan inputs           102, 483.7 ps               96, 422.6 ps
Port paths            385, 8,347.5 ps             404, 12,796.4 ps
Register to register  471, 3,406.6 ps             715, 3,344.8 ps
All                   1,204, 14,038.6 ps          1,427, 18,145.1 ps
====================  ==========================  ==========================

The SRAM-class hold buffers did not grow, so the plan's allowance for
their growth (every hold buffer within 2,200 and the cell area within
5,962 um2, judged before detailed routing) was not drawn on.

6 Clock feeds and gates
=======================

Each lane's feed starts at the free-clock buffer that gives the
earliest edge at the pins, as in release 1.4, and runs through
repeaters every 40 um at most to the lane's two gates. Release 1.8's
repeater rule (a feed under 12 ps of SRAM-input hold loses a repeater
while its pins keep 55 ps of slew at SS) was tried on lane 3 alone, the
only feed under 12 ps, which kept its three repeaters because one fewer
gave 58.7 ps. Each gate
is an ICGx8DC_ASAP7_75t_L beside its pin on the channel side, 1.9 to
6.4 um from the pin's corner.

===========  ==============================  ==============================  ==========================
Feed         Release 1.4 (M0)                M1b                             Slew at SS, M1b clock stage
===========  ==============================  ==============================  ==========================
Lane 0       clkbuf_0_clk, 131.5 um, 3 rep.  clkbuf_0_clk, 116.8 um, 2 rep.  gate CLK 39.5, pin 34.4 ps
Lane 1       clkbuf_1_0__f_clk, 90.1 um, 2   clkbuf_0_clk, 164.3 um, 4       gate CLK 35.9, pin 34.1 ps
Lane 2       clkbuf_1_0__f_clk, 137.6 um, 3  clkbuf_1_0__f_clk, 103.2 um, 2  gate CLK 36.3, pin 35.6 ps
Lane 3       clkbuf_1_0__f_clk, 185.1 um, 4  clkbuf_1_0__f_clk, 150.8 um, 3  gate CLK 38.5, pin 34.5 ps
Vector FIFO  clkbuf_0_clk, 113.4 um, 2       clkbuf_0_clk, 105.7 um, 2       gate CLK 23.1, pin 33.8 ps
===========  ==============================  ==============================  ==========================

Clock arrival at each macro's clock pin at sign-off, mean of early and
late (clock-level reports, ``make clock-levels``), in ps:

===========  ================  ================
Macro        SS: 1.4 / M1b     FF: 1.4 / M1b
===========  ================  ================
Lane 0       142.4 / 137.2     88.7 / 84.5
Lane 1       163.4 / 177.4     102.6 / 110.0
Lane 2       189.6 / 188.4     120.3 / 119.3
Lane 3       210.8 / 213.9     134.0 / 136.1
Vector FIFO  116.4 / 129.6     72.6 / 79.1
Registers    252.9 / 258.8     154.3 / 160.6
===========  ================  ================

Both banks of a lane arrive within 1.3 ps of each other; the lane 0
and lane 2 edges come 1 to 5 ps earlier than release 1.4's, lane 3's
and the vector SRAM's 2 to 13 ps later, and lane 1's 7 to 14 ps later,
since its feed now starts at the root buffer and runs 164 um. The
sign-off clock-slew check passes at every corner and mode with the nine
gates counted as the SRAM drivers: the 18 gate pins reach 46.1 ps at SS
and the nine SRAM clock pins 35.7 ps.

7 Threshold voltage by step
===========================

With SAVE_PRE_HOLD the route stage logs the cells by threshold voltage
after each step (commit 4ee546a). Run M0 was built again with it and
its final DEF stayed equal to F13's.

============================  ==================  ==================
After                         Release 1.4 (M0)    M1b
============================  ==================  ==================
Global route                  SLVT 3.7%           SLVT 3.4%
First setup repair            3.7%                6.4%
Power recovery                3.0% (RVT 11.0%)    6.4% (no change)
Register rule                 3.0%                6.4%
Logic rule                    not applied         4.8% (RVT 86.5%)
Second setup repair           4.7%                7.1%
Hold repair, final            4.5%                6.7%
============================  ==================  ==================

In M1b the first setup repair sets the SLVT share: it moves 958 cells
to SLVT, the logic rule takes 524 of them back, and the second setup
repair, which mends the paths that the logic rule slowed, adds 718.
Release 1.4's share is set by its second setup repair. Release 1.8's
route stage, run again with the log on K1y's clock-tree database, gives
4.3% after global route, 4.1% after its first setup repair (1,054 cells
resized, 812 of them to another threshold voltage), 3.2% after the
logic rule and 7.1% after the second setup repair, 7.0% at the end: its
share, too, is set by the second setup repair, which mends the paths
that the logic rule slowed. Run K1f, at 2.7%, had no logic rule, which
points to the rule and the repair after it as the cause of the rise
from K1f to K1y that run record K1 left untraced; K1f's route stage was
not run again with the log, so its steps are not counted.

8 Worst paths
=============

The five worst setup paths at SS (``reports/paths_func_SS_setup.txt``)
are adder trees of the vertical filters, as in release 1.4, away from
the SRAMs: 21 to 23 stages of full adders and majority gates in one
cycle, with 38 to 45 ps of clock skew against them. A carry-save form
of the second stage would be tried next if the margin had to grow.

=====  =========  ======================================================
Rank   Slack      Path
=====  =========  ======================================================
1      +36.4 ps   u_vfilter1.first_inner[16] to u_vfilter1.second_sum[39]
2      +37.7 ps   u_vfilter0.first_inner[33] to u_vfilter0.second_sum[59]
3      +37.8 ps   u_vfilter1.first_inner[16] to u_vfilter1.second_sum[38]
4      +38.3 ps   u_vfilter0.first_inner[0] to u_vfilter0.second_sum[19]
5      +38.4 ps   u_vfilter2.first_inner[1] to u_vfilter2.second_sum[19]
=====  =========  ======================================================

The five worst hold paths at FF (``reports/paths_func_FF_hold.txt``)
are direct scan links from one register's output to the next one's
scan input, with 26 to 32 ps of clock skew and no cell between them. A
delay cell on the link, or another chain order, would be tried next.

=====  =========  ======================================================
Rank   Slack      Path
=====  =========  ======================================================
1      +9.0 ps    u_vfilter2.first_inner[19] to
                  u_vfilter2.first_outer[35] (scan input)
2      +9.8 ps    u_vfilter1.first_middle[0] to
                  u_vfilter1.first_outer[8] (scan input)
3      +10.8 ps   u_vfilter1.first_middle[32] to
                  u_vfilter1.first_middle[36] (scan input)
4      +11.7 ps   u_lane1.row[2] to u_sched.barrier_release (scan input)
5      +11.9 ps   u_vfilter2.first_outer[20] to
                  u_vfilter2.g_buffer[0].g_column[2].g_used.rows[21]
                  (scan input)
=====  =========  ======================================================

.. image:: ../doc/layout_dg_gated.png
   :width: 360

The picture is M1b's routed layout (``make dg-gated-picture``).

9 Sign-off, proofs and checks
=============================

M1b's sign-off run with ``--record`` gave SIGNOFF PASS (29 checks
passed; frozen, antenna, rebuilt and levels not applicable, and the
record written rather than compared), and wrote the rows of
``kalonji_occ-dg-gated`` in ``runs/signoff.csv`` (commit 544b8ab). Its
final DEF has SHA-256 776423251bc7ea01.... The routed netlist was
proved equal to the gated RTL in both steps (``make
dg-gated-equiv-routed``, exit 0 each; 348 copies of 123 registers).
``make dg-gated-checks`` passed every own check of release 1.4 on M1b,
each with its fault caught, and ``make dg-gated-after-1.0`` passed the
LEF comparison with release 1.0's, the views check, the activity fault
on release 1.4's power run and the hold-buffer bound's fault, run here
against run F13's release 1.0 and 1.4 results.

10 What failed or went unchecked
================================

* M1a missed the standard-cell power target by 0.038 mW; M1b, the only
  further run, meets it with 0.180 mW to spare.
* Why the route stage's power recovery changed no cell on release
  1.9's database was not found. Run M1c ruled out the first setup
  repair's sizing as the cause. Release 1.8's logic Vt rule stands in
  for the recovery, as the plan allows.
* The register tree of M1b is about 6 ps later than release 1.4's at
  FF, which costs hold buffers on port and register paths (2,071
  against 1,673, within the bound of 2,200 by 129). The cause in the
  tree builder's result was not traced.
* Setup at SS at the clock stage is +22.5 ps in M1b against +29.2 ps
  in release 1.4; at sign-off it is +36.4 ps against +36.7 ps.
* Lane 3's SRAM inputs stay under 10 ps before repair at both stages,
  as release 1.4's do; 217 SRAM-input hold buffers stand at sign-off.
* The SRAM timing views are typical only, so the SRAM-input hold and
  setup figures and the macro power are estimates.
* M1b's sign-off ran on the working build; the clean-checkout run of
  make signoff is run record F14.
