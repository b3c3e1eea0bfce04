.. ==================================================================
.. g1-speed-grade.rst   Run record G1, release 1.5 at 1.25 GHz
.. ==================================================================

==============================================
Run record G1: release 1.5, the 1.25 GHz grade
==============================================

Release 1.5 is release 1.4's function at 800 ps, for 4K144, on release
1.0's outline, pins and abstract (Kalonji-OCC plan, section 13). Its
targets stand in ``signoff/kalonji_occ_sg.toml`` (name
``kalonji_occ-sg``) and were set before the first layout run: setup at
SS at least +15 ps, hold at FF at least +5 ps, standard-cell power at
most 15.5 mW with the workload's power test, and cell area at most
6,660 um2. Runs G1a to G1e each laid out release 1.4's patched sources
at 800 ps with release 1.4's flow variant and one lever changed, each
in a build folder of its own from the commit named, and each was judged
by the sign-off command on placement, slack, power and goals (G1a and
G1e by whole runs). Run G1e is the release's flow. Its final DEF
(SHA-256 beginning 22208f79) came out again in run F10 (``make signoff``
on a clean checkout, its own record), whose figures are the release's.

1 Result
========

==========================  ==============  =============  =============  ====
Figure                      Target          Release 1.4    Release 1.5    Met
                                            (F8, 943 ps)   (G1e and F10)
==========================  ==============  =============  =============  ====
Setup at SS                 >= +15 ps       +36.7 ps       +25.1 ps       yes
Hold at FF                  >= +5 ps        +6.70 ps       +9.99 ps       yes
Standard-cell power         <= 15.5 mW      12.208 mW      14.982 mW      yes
Cell area, spares included  <= 6,660 um2    5,794.1 um2    5,986.8 um2    yes
Hold buffers                <= 2,200        1,673          1,789          yes
SLVT share                  <= 32%          4.5%           3.6%           yes
Steady block rate           >= 19.246 M/s   16.569 M/s     19.531 M/s     yes
==========================  ==============  =============  =============  ====

The sign-off command gave SIGNOFF PASS for ``kalonji_occ-sg`` on the
layout of run G1e (29 checks passed, with ``--record``) and again in
run F10 (30 passed, the record check among them). The RTL is release 1.4's: no path class needed an RTL change.

2 Path classes at 800 ps
========================

``scripts/path_classes.py`` groups the worst setup path to each of the
400 worst endpoints (and the reset input) by class. Release 1.4's
routed layout timed at 800 ps on its sign-off parasitics (``make
sg-paths-14``) misses by 106.3 ps, in every register-to-register class
and on the fill port:

=================================  ====================  ====================  ====================
Class                              1.4 layout at 800 ps  G1e, global route     G1e, sign-off
                                   (count, worst ps)     before repair         parasitics
=================================  ====================  ====================  ====================
Second vertical filter stage       77, -106.3            35, +15.2             28, +30.6
Horizontal filter                  61, -95.5             43, +34.9             31, +35.5
Vector scaling                     87, -93.7             14, +39.1             22, +41.7
Horizontal-to-vertical hand-off    83, -91.9             21, +25.3             45, +37.7
First vertical filter stage        59, -86.3             43, +16.7             33, +37.3
SAD sums                           15, -82.2             18, +16.2             11, +34.5
Classification                     1, -76.8              1, +40.4              1, +50.1
Vector FIFO                        5, -68.7              none                  none
Fill port into the skid buffer     12, -24.8             225, +16.9            229, +25.1
Reset input                        1, +67.6              1, +55.6              1, +66.7
=================================  ====================  ====================  ====================

The sign-off column is ``make sg-paths-15`` on the final layout of runs
G1e, F9 and F10 (the same DEF), on the sign-off run's parasitics.
Synthesis under the grade's clock closed every register-to-register
class before layout: the netlist of run G1e has 29,791 cells against
release 1.4's 28,356 (synthesized at 943 ps), with 2,605 full adders
against 2,639. After
global placement with ideal clocks the worst class was the fill port at
+18.2 ps, and after the tree and global routing the second vertical
filter stage at +15.2 ps. Repair at global route took every class to
+19 ps or more, the fill port paths being the last (run G1e,
``route/path_list_repaired.txt``).

Run G1a, the same flow with SLVT free in synthesis, had the SAD sums
at +2.0 ps and the second vertical filter stage at +5.1 ps at global
route before repair, and the fill port at +18.6 ps after it.

3 Runs
======

==========  ============================================  ========  ========  =========  ==========  ======  =====
Run         Change from release 1.4's flow at 800 ps      Setup SS  Hold FF   Cell       Cell area   SLVT    Goals
                                                                              power      (um2)       cells
==========  ============================================  ========  ========  =========  ==========  ======  =====
G1a         None (commit 7605ee5)                         +25.7 ps  +7.81 ps  15.095 mW  5,923.3     2,382   met
G1b         Registers left LVT: no RVT swap after the     +29.5 ps  +6.43 ps  15.695 mW  6,002.8     2,951   power
            recovery                                                                                         missed
G1c         Synthesis at high effort                      +10.9 ps  +10.13    14.606 mW  5,835.3     2,090   setup
                                                                    ps                                       missed
G1d         SLVT barred in synthesis and in repair        +25.1 ps  +9.65 ps  14.979 mW  5,969.1     493     met
            (only the weak xp cells that the recovery
            frees)
G1e         SLVT barred in synthesis alone, free in       +25.1 ps  +9.99 ps  14.982 mW  5,986.8     1,248   met
            repair (``SYNTH_LVT_ONLY``, commit 2437264)
==========  ============================================  ========  ========  =========  ==========  ======  =====

Run G1a already met every goal. Its SLVT report (``make sg-vt-classes``)
put 2,138 of its 2,352 SLVT logic cells on paths with more than 40 ps
of setup slack: synthesis had chosen them, and the power recovery of
the route stage did not take them back. Run G1e therefore synthesizes
in LVT alone and lets the repair of the layout stages bring SLVT in. It
kept setup within 0.6 ps, added 2.2 ps of hold (fewer fast cells on the
port paths) and saved 0.11 mW for 63 um2. Run G1d bars SLVT from the
repair too, and gives the same figures; G1e was kept because it leaves
the repair fast cells for the paths that need them.

Run G1b shows what the RVT registers of the route stage are worth at
800 ps: 0.60 mW for 3.8 ps of setup. Run G1c built smaller trees at
high effort (0.49 mW and 88 um2 less) but placed the landing entry's
registers farther from the ``fill_data`` pins, and lost 14.8 ps of
setup on those port paths (``fill_data[242]`` to ``land[242]``, +10.9
ps). The clock tree was left as it is: no class was short of a few ps
that skew could give, and the level-pair means of the final layout are
within 2.2 ps of zero (section 5).

Nothing failed in these runs apart from the two goals named.

4 Vt by path class
==================

The SLVT cells of the final layout by the class of the worst setup
path through them, with their leakage at the power test (typical
corner) against that of their LVT twins, and the registers by Vt (``make
sg-vt-classes`` on run G1e's build):

=================================  =====  ========  =======  ========  ========
Class                              SLVT   Under 40  Leakage  As LVT    Added
                                   cells  ps slack  (uW)     (uW)      (uW)
=================================  =====  ========  =======  ========  ========
First vertical filter stage        245    10        1.34     0.13      1.21
Horizontal-to-vertical hand-off    218    15        1.28     0.13      1.15
Horizontal filter                  195    16        0.77     0.08      0.69
Second vertical filter stage       175    62        1.13     0.11      1.01
SAD sums                           144    36        0.86     0.09      0.78
Vector scaling                     119    0         0.75     0.07      0.67
Fill port                          93     25        0.53     0.05      0.48
Other classes and untimed cells    57     0         0.44     0.04      0.40
All                                1,246  164       7.08     0.70      6.38
=================================  =====  ========  =======  ========  ========

The SLVT cells add 6.4 uW of leakage, 0.5% of the 1,186 uW that every
instance leaks at the power test, so their price is in their switching
energy rather than their leakage. They sit in the adder trees of the
filters and the SAD sums and on the fill port paths, where the repair
placed them. Why 1,082 of them now sit on paths with more than 40 ps
of slack was not traced. Run G1a's 2,352 SLVT cells added 12.8 uW.

For the earlier releases, synthesis chose 253 SLVT cells in release 1.2
and 360 in release 1.4, and their final layouts held 782 (2.4%) and
1,480 (4.5%), so in both most SLVT came from the layout's repair. Why
release 1.4's repair took twice as many as release 1.2's was not
traced.

Of the 9,698 registers, 9,355 are RVT, 341 LVT and 2 SLVT. The RVT
ones are those whose paths in and out keep 40 ps of slack at global
route. The LVT ones are mostly in the first vertical filter stage
(159), the horizontal filters (76), the scaling (32) and the scheduler
(25), and the 32 spare flip-flops.

5 Power and clock levels
========================

The power breakdown (``make power-breakdown`` on the sign-off runs) of
release 1.4 in run F8 and release 1.5 in run G1e, at each release's
own period:

================================  ==========  ==========
Group                             1.4 (mW)    1.5 (mW)
================================  ==========  ==========
Registers                         6.099       7.140
Clock tree and clock gates        2.832       3.398
Other logic                       2.943       4.080
Hold buffers                      0.292       0.314
Spare cells                       0.043       0.050
Standard cells                    12.208      14.982
Energy a block, standard cells    736.8 pJ    767.1 pJ
Energy a block, whole block       4,181 pJ    4,233 pJ
================================  ==========  ==========

A block takes 64 cycles, 60.35 ns at 943 ps and 51.2 ns at 800 ps. At
the clock ratio alone release 1.4 would draw 14.39 mW; release 1.5
draws 0.59 mW more, 4% more energy a block in its standard cells. Other
logic takes most of it (4.08 mW against 3.47 mW scaled), from the wider
carry networks and the repair's sizing; registers and the tree follow
the clock (7.19 and 3.34 mW scaled). The whole block's figure holds the
SRAM power that the analysis assumes (4.2 and 2.4 mW, scaled by the
clock).

The clock-level report of run G1e gives level-pair means of -0.8 to
+0.3 ps at SS and -1.3 to +2.2 ps at FF, and pairs within -13.2 to
+16.2 ps at SS and -9.8 to +14.2 ps at FF, within the plan (means
+-10 ps, pairs +-30 ps at SS and +-20 ps at FF). Hold buffers: 1,789
(SRAM inputs 286, scan inputs 67, port inputs 816, register to
register 620), against 1,673 in release 1.4, where the port inputs
took 554. Why the port inputs took 262 more at 800 ps was not traced;
their hold budget does not change with the period.

6 Worst paths of the final layout
=================================

Setup at SS (sign-off report, mode func):

=================================================  ========  ==================================================
Path                                               Slack     Cause
=================================================  ========  ==================================================
``fill_data[237]`` to ``u_fill_in.land[237]``      +25.1 ps  A hold buffer and an HB3 delay cell after the
                                                             470 ps budget, the latter driving 7.6 fF with a
                                                             179 ps slew, which raises the setup time to 64 ps
``fill_data[159]`` to ``land[159]``                +29.1 ps  The same form
``fill_data[254]`` to ``land[254]``                +29.6 ps  The same form
``fill_data[163]`` to ``land[163]``                +30.4 ps  The same form
``u_vfilter1.first_inner[3]`` to                   +30.6 ps  The second vertical filter stage's carry network
``u_vfilter1.second_sum[19]``                                (18 cells)
=================================================  ========  ==================================================

Hold at FF:

=================================================  ========  ==================================================
Path                                               Slack     Cause
=================================================  ========  ==================================================
``fill_addr[6]`` to ``u_fill_in.land[262]``        +10.0 ps  Input at 0 ps from the mean arrival (140 ps); the
                                                             landing entry's clock, three buffers below its
                                                             gate, arrives at 163 ps, so 38 ps of delay is
                                                             needed and an input buffer and an HB2 give 48
``fill_last`` to ``land[266]``                     +10.4 ps  The same form
``fill_addr[3]`` to ``land[259]``                  +11.2 ps  The same form
``fill_addr[0]`` to ``land[256]``                  +11.4 ps  The same form
``fill_addr[2]`` to ``land[258]``                  +11.9 ps  The same form
=================================================  ========  ==================================================

Both ends of the margin are the landing entry's port paths, where hold
and setup pull against each other through the delay cells that hold
repair adds. Next to try there: the landing entry's clock leaves nearer
the mean arrival (fewer tree levels below its gate), which takes hold
delay off the port paths and gives setup the slew back, and a setup
repair of the port paths after hold repair with buffers in place of
the HB3 cells.

7 Content stamps
================

A stage's stamp now hashes its inputs with the paths inside the build
folder written relative to it, so that BUILD given as a relative path or
as the absolute path of the same folder gives the same stamp (commit
c92eb0e). On run G1a's build, ``make sg-route`` and then ``make
BUILD=$(realpath build) sg-route`` rebuilt nothing: neither started a
stage, and the route stage's database kept its time stamp. Each build
folder made before this commit rebuilds its stages once, since the
stamps' form changed.

8 Not done and not checked
==========================

* Runs G1b, G1c and G1d were judged on placement, slack, power and
  goals alone, without the other checks of the sign-off command.
* Release 1.5's RTL equals release 1.4's file for file, so its proof
  against 1.4's (``make sg-equiv-rtl``, EQUIVALENT, exit 0) shows the
  two references equal; its fault (a changed result valid term) was
  refused with exit 1.
* The gather's registers placed beside their macros, sizing beyond the
  flow's repair and the clock-tree levers were not tried, since no
  class needed them.
* The SRAMs keep a typical-only timing view, so every path that touches
  them is an estimate, as in every release.
