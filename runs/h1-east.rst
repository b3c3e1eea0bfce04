.. ==================================================================
.. h1-east.rst   Run record H1, release 1.6 on the east-facing outline
.. ==================================================================

======================================================
Run record H1: release 1.6, the east-facing derivative
======================================================

Release 1.6 is release 1.4's function at 943 ps on an outline turned
for a slot east of which the frame cache and the interpolator lie
(Kalonji-OCC plan, section 14). Its targets stand in
``signoff/kalonji_occ_east.toml`` (name ``kalonji_occ-east``) and were
set before the first layout run: setup at SS at least +25 ps, hold at
FF at least +5 ps, standard-cell power at most 12.4 mW with the
workload's power test, and cell area at most 5,962 um2, with at most
2,200 hold buffers and 288 free spare cells as own checks. Runs H1a to
H1f laid out release 1.4's sources (``make east-rtl-tree``: equal file
for file) with release 1.4's flow variant on the derivative's
floorplan, each in a build folder of its own from the commit named and
each judged by a whole sign-off run. Run H1e is the release's flow,
and run F11 (``make signoff`` on a clean checkout, its own record) built
it again. Run H1f tried a further change, which was not kept.

1 Floorplan
===========

The core is 2,795 sites by 782 rows (150.930 x 211.140 um), the die
155.250 x 215.460 um (33,450.2 um2 against 33,460). The eight window
SRAMs stand in two rows of four against the west edge, lanes 0 and 1 in
the north row (MY and R0, lower edges at 129.264 um) and lanes 3 and 2
in the south row (R180 and MX, lower edges at 2.184 um, 0.024 um off
the 0.048 um grid as the snap rule needs). Every one of the 2,136
window-SRAM signal pins lies on an M4 track. The 43.1 um middle band between the
rows runs the full width, and a 55.9 um strip runs east of the rows over
the full height. The vector SRAM stands in that strip beside the vector
pins. The 441 stream pins lie on the east edge on M4 and the 35 clock,
reset and scan pins on the west edge in the middle band at 1.056 um.
Plan section 14 derives each figure.

.. image:: ../doc/placed_east.png
   :width: 320

The picture shows the placed cells of run H1e coloured by the unit that
owns them, the SRAMs in grey (``make east-placed-picture``). Each lane's
read path and shifter (green, blue, orange and purple for lanes 0 to 3)
and its write buffers (red, the fill unit) fill the lane channels. The
placer put the filters of lanes 0 and 3 (light green and lilac) in the
band beside their pairs and those of lanes 1 and 2 (light blue and
peach) east of the pairs in the band, as planned. The three SADs sit
together in the middle of the band where the four lanes' filters meet,
not under and over the rows as the plan drew them; their inputs come
from all four lanes, and their paths keep over 36 ps. The offset unit
(cyan) lies in the band east of the SADs, the vector FIFO (magenta)
beside the vector SRAM and the result buffer (lime) at the result pins.
The fill skid buffer lies between the fill pins and the lane channels,
not at the pins, and the south of the east strip is left almost empty.

2 Runs
======

Each run below changed one thing against the one before, for the cause
given, and each was built from the commit named with the settings given
there on the make command line where they were not yet in
``flow/east.mk``.

======  ==================================================  ================
Run     Change and cause                                    Commit
======  ==================================================  ================
H1a     Release 1.4's flow on the derivative's floorplan    df9cb07
H1b     Landing entry's clock gate one size up (ICGx2), to  f553400
        clock the landing entry earlier (finding T3)
H1c     Placement density 0.62 -> 0.90: H1b's wire          f553400,
        capacitance was 42.4 pF against release 1.4's       PLACE_DENSITY
        36.7 pF, and its switching power 0.35 mW above
H1d     Leaf clusters of up to 32 registers within 80 um:   4d767a4,
        on H1c's denser placement the tree grew from 545    CTS_OPTIONS
        to 641 buffers and its power by 0.12 mW
H1e     Vt recovery after the route stage's repair          0b1b9b3,
        (section 5)                                         VT_RECOVERY
H1f     Landing gate tried in three sizes on its own feed   ce216ec
        and on the net above, the most lead within the
        bound kept
======  ==================================================  ================

Their figures at sign-off (cell power and area as the goals count them;
hold buffers by the project's report, section 4):

====================  =========  =========  =========  =========  =========  =========
Figure                H1a        H1b        H1c        H1d        H1e        H1f
====================  =========  =========  =========  =========  =========  =========
Setup at SS (ps)      +42.5      +49.0      +34.3      +35.9      +35.9      +35.3
Hold at FF (ps)       +9.85      +4.14      +10.29     +10.36     +10.80     +1.19
Cell power (mW)       12.610     12.568     12.462     12.326     12.312     12.449
Cell area (um2)       5,788.1    5,778.8    5,720.9    5,706.9    5,706.9    5,761.1
Routed wire (mm)      281.5      281.4      270.1      270.9      270.9      269.0
SLVT cells            2,001      not        842        900        530        608
                      (6.1%)     counted    (2.6%)     (2.8%)     (1.6%)     (1.9%)
Hold buffers          1,289      1,165      1,168      1,071      1,071      1,167
Clock tree buffers    545        545        641        565        565        565
Band density at       38.0%      38.0%      45.2%      45.2%      45.2%      45.2%
global placement
Band density placed   39.1%      39.1%      46.8%      46.8%      46.8%      46.8%
Band density at       40.5%      not        47.4%      47.5%      47.5%      48.0%
global route                     counted
Global route          0          0          0          0          0          0
overflow
Tightest global-      122%,      123%,      115%,      115%,      115%,      115%,
route area, share     1.7%       1.5%       0.8%       0.7%       0.7%       0.8%
of die above 100%
Goals met             setup,     setup,     all but    all        all        setup,
                      hold,      area       power                            area
                      area
====================  =========  =========  =========  =========  =========  =========

Each run was judged at global placement and global route before the
rest was read: its worst paths, the band's density and the global
route's congestion report, whose tightest area lay over the even SRAMs
of lanes 1 and 2 next to their pin edges, where their address, enable
and clock pins meet the north and south core edges, and never in the
band. No run overflowed.

Run H1a met setup, hold and area at once and missed power by 0.21 mW.
The cause was in the wires, not in the cells: against release 1.4 its
switching power was 0.37 mW higher, its wire capacitance 42.5 pF
against 36.7 pF and its routed wire 281.5 against 259.4 mm, while
registers and clock tree drew within 0.07 mW of release 1.4's
(``scripts/wire_units.py`` names the units that drive the longer
wires: the four lanes' read paths, the fill skid buffer's head, and
the port and clock nets). With the band at 38% and no global-route
overflow, the placement had room to pack. Timing-driven placement at a
target density of 0.90 (H1c) took the half-perimeter wire length at
global placement from 222.1 to 205.9 mm and the routed wire to
270.1 mm, and cell power to 12.462 mW; the band's density rose to 47%
at global route, within its bound of 50%. On that denser placement the
tree builder filled its leaf clusters to 12 to 14 registers rather than
32 and used 641 buffers instead of 545, which took 0.12 mW back. Leaf
clusters of up to 32 registers within 80 um (H1d) gave a tree of 565
buffers and 12.326 mW, all four goals met. The Vt recovery of section 5
(H1e) took 370 of the 899 SLVT cells back to LVT and saved 14 uW at
0.03 ps of setup: it is kept, since power is the goal with the least
room. Run H1e is the release's flow; its own run with ``--record`` and
run F11 gave the same final DEF (SHA-256 beginning 2a6e1f28).

.. image:: ../doc/layout_east.png
   :width: 320

The picture is the final layout of run H1e (``make east-picture``).

3 Power, wire and drop against release 1.4
==========================================

The power breakdown at the workload (``make east-checks``, power
breakdown on the sign-off run), in mW:

===================  ==============  ==============  ========
Group                Release 1.4     Release 1.6     Change
                     (F8)            (H1e, F11)
===================  ==============  ==============  ========
Registers            6.099           6.098           -0.001
Clock tree and       2.832           2.861           +0.029
gates
Other logic          2.943           3.078           +0.135
Hold buffers         0.292           0.232           -0.060
Spare cells          0.043           0.043           0
Standard cells       12.208          12.312          +0.104
===================  ==============  ==============  ========

The other logic carries the longer wires. Hold buffers fell from 1,673
to 1,071, since the SRAM inputs need none (the SRAMs are clocked ahead
of the registers that write them) and the register-to-register class
fell from 705 to 330.

Routed wire by layer, in mm (sign-off figures):

=====  ===========  ===========
Layer  Release 1.4  Release 1.6
=====  ===========  ===========
M2     30.6         30.9
M3     71.7         62.0
M4     47.5         57.8
M5     54.9         55.6
M6     41.1         41.0
M7     13.6         23.6
Total  259.4        270.9
=====  ===========  ===========

The north-south runs of the turned outline moved wire from M3 to M4
and M7. The static IR drop is 1.21% (8.48 mV) at 69.41 mW against
release 1.4's 1.02%, within the 3% limit; denser placement raised it
from H1a's 0.88%.

4 The skid-buffer class
=======================

Finding T3 asks for the landing entry to clock nearer the mean
arrival, at most 13 ps ahead of the older entry, judged on the whole
skid-buffer class at FF with its hold buffers counted as one class.
``make east-skid-class`` counts the hold buffers by the endpoints they
serve and takes the worst hold of each path group from the gather-path
report at FF; ``make east-skid-arrivals`` gives the mean clock
arrivals at FF on the sign-off parasitics.

======================  =========  =========  =========  =========
Item at FF              H1a        H1b        H1e        H1f
                        (before)   (ICGx2)    (final)    (net
                                                         above)
======================  =========  =========  =========  =========
Landing entry ahead of  5.2 ps     8.4 ps     1.3 ps     11.6 ps
the older entry
Landing entry ahead of  3.8 ps     7.6 ps     -1.5 ps    7.7 ps
the register mean
Port to landing entry   422,       256,       460,       250,
(buffers, worst hold)   +14.3 ps   +4.1 ps    +14.9 ps   +1.2 ps
Landing to older entry  114,       159,       42,        171,
                        +17.9 ps   +22.1 ps   +24.1 ps   +21.0 ps
Entries to lane         76,        71,        29,        59,
buffers                 +23.9 ps   +21.2 ps   +23.7 ps   +19.9 ps
Skid-buffer class       612        486        531        480
All hold buffers        1,289      1,165      1,071      1,167
======================  =========  =========  =========  =========

On H1a's layout the landing entry already clocked 3.8 ps ahead of the
register mean, so the move of T3 was one of lead alone. One gate size
(H1b) took 166 buffers off the port paths and added 45 inside the skid
buffer, 126 fewer in the class, as T3 foresaw, but left one port path
at +4.1 ps at sign-off, below the +5 ps goal, since the route stage
repairs against an estimate that read that path 6 ps better. On the
final tree (H1e) the same gate leads the older entry by 1.3 ps only.
Feeding the gate from the net above (H1f) gave 11.6 ps of lead, within
the bound: the class fell by 51 buffers to 480, but the whole layout
gained 96 hold buffers, cell power rose by 0.137 mW and one port path
read +1.2 ps at sign-off. The move does not pay on this layout, and
H1e's setting is kept: the landing entry clocks at the register mean
(1.5 ps after it) and 1.3 ps ahead of the older entry.

5 Trace of release 1.5's SLVT and port hold buffers
===================================================

Both traces read run F11's build of release 1.5 and, for comparison,
release 1.4's, whose final DEFs are those of run F10. ``make
trace-slvt`` and ``make trace-ports`` (``scripts/trace.mk``, with the
build folder given as ``TRACE_BUILD``) read the stage DEFs, netlists
and logs, and time in OpenROAD's timer on each stage's DEF with that
stage's wire estimate and on the final DEF with the sign-off
parasitics. Timing on the final layouts gives sign-off's +25.12 ps of
setup at SS and its hold of +9.99 ps (release 1.4 +6.70 ps) at FF.
Each timing step is checked against the stage's log or against
sign-off, and gives no figure where the two part. The figures below
are those that the two targets printed on run F11's build. An earlier
version of this section rested on scripts that were not kept, and the
last table gives its figures beside the new ones.

SLVT. Synthesis of release 1.5 maps to LVT alone (its netlist holds no
SLVT cell), so every SLVT cell came from repair. Of the 1,246 SLVT
logic cells at sign-off (two SLVT registers aside), 308 stayed SLVT
from timing-driven global placement on, 196 from the placement repair,
48 from the tree stage's repair and 694 from the route stage's repair.
Each cell counts for the last stage that made it SLVT, since the
repair of every stage also takes SLVT cells back to LVT: 122 in the
placement repair, 502 in the tree stage and 578 in the route stage,
with 46 more to RVT there. The route stage's power recovery was taken
back whole in release 1.5 (``The repair is taken back (WNS 16.749,
TNS -4.5, area -1.6%)``), while release 1.4 kept its own, which removed
107 buffers and inserted 460 and logs no resized cell.

The 504 cells from before the tree were not needed even at the end of
their own stage. With a stage's own swaps back to LVT on that stage's
layout no path went negative: 308 at global placement took the worst
slack from 18.2 to 15.9 ps, 196 after placement from 56.7 to 39.8 ps,
and all 504 after placement to 16.4 ps. The estimates rebuilt on the
saved DEFs are within 0.3 ps of the slack that each stage logged.

The slack of the 694 route-stage swaps on the route stage's own
estimate after repair cannot be recomputed. That estimate rests on the
stage's global routes, which only its database holds, and the saved
DEF routed anew in OpenROAD reads -25.8 ps against the +19.34 ps that
the stage logged. At sign-off, 594 of the 694 keep 40 ps or more and
100 do not. The SLVT cells sit many in series on a few paths: 1,068 of
the 1,233 timed cells keep 40 ps, on 300 endpoints with up to 21 at
one endpoint, and with all 1,068 back to LVT the worst slack is
-49.8 ps. Taken back one at a time, richest first, as the Vt recovery
of the route stage does, 632 keep every path through them at 40 ps
(setup unchanged at +25.12 ps) and save 2.73 uW of leakage, and 913
keep 25 ps (+25.06 ps) and save 4.23 uW. The standard cells leak
26.1 uW of the block's 1,186 uW.

The Vt recovery step was added to the derivative's route stage on
that finding (``VT_RECOVERY=1``) and priced in run H1e: 370 of 899
SLVT cells back to LVT, cell power 12.326 to 12.312 mW, setup +35.90 to
+35.87 ps, hold +10.36 to +10.80 ps. It is kept for the derivative.

Port hold buffers. The hold-buffer report counts 554 port-input hold
buffers in release 1.4 and 816 in release 1.5. Along the trees of the
fill and vector ports, through buffers and inverters, the final
layouts carry 550 and 809 hold cells, since the report classes a cell
by the endpoints it serves rather than by its port. vec_data gained
152 of them and fill_data 104. Every vec_data bit feeds two skid
entries. In release 1.4, 78 of its 136 cells sat on the stem that both
entries share, while release 1.5 gave each entry a chain of its own
(288 cells, none shared). The figures at FF on the sign-off
parasitics are medians over the endpoints of each port group (``make
trace-ports``):

==========================  =============  =============  =============  =============
Figure at FF (ps)           fill_data 1.4  fill_data 1.5  vec_data 1.4   vec_data 1.5
==========================  =============  =============  =============  =============
Endpoints                   256            256            128            128
Launch at the port          141.5          140.4          141.5          140.4
Capture clock               164.8          164.1          165.6          168.1
Delay of the hold cells     45.1           57.4           48.7           63.4
Hold slack                  +22.8          +33.5          +21.5          +33.3
Worst hold slack            +8.0           +16.6          +9.9           +21.0
Slack less the hold cells   -24.9          -25.0          -31.0          -28.4
Paths with an SLVT cell     0              0              0              0
==========================  =============  =============  =============  =============

Clocks and deficits are alike in the two releases. The port registers
capture within 2.5 ps of release 1.4's, the ports launch within
1.1 ps, and the tree's latency at FF after the tree stage spans 75.3
to 186.4 ps against 73.0 to 189.9 ps. The slack less the delay of the
hold cells stands in for the deficit before repair, whose layout was
not saved, and it leaves the wire of the chains in. Both releases
repair hold with the same 10 ps margin (the route stage's script).
What changed is the repair. Release 1.5 puts 12.3 ps more hold-cell
delay on a fill_data path and 14.7 ps more on a vec_data path, and
its port paths end about 11 ps above release 1.4's. No fill_data or
vec_data path carries an SLVT cell. The paths from the other ports run
through logic that holds SLVT in both releases, and on their port
trees only fill_valid's input buffer is SLVT, in release 1.5.

The stage logs give every hold repair pass (``make trace-ports``), with
the worst hold slack before and after it:

=======  ======  ===================================  =========  ===================  =======
Release  Stage   Call                                 Endpoints  Worst hold (ps)      Buffers
=======  ======  ===================================  =========  ===================  =======
1.4      tree    setup repair                         55         -41.76 to -41.76     84
1.4      route   setup repair to the recovery margin  27         -32.10 to -32.10     49
1.4      route   setup repair after the recovery      15         -35.97 to -35.97     7
1.4      route   setup repair after the recovery      372        -35.97 to +0.10      174
1.4      route   hold repair                          368        +0.10 to +10.44      1,114
1.5      tree    setup repair                         27         -37.20 to -37.20     47
1.5      route   setup repair to the recovery margin  28         -41.99 to -41.99     56
1.5      route   setup repair after the recovery      2          -42.47 to -42.47     2
1.5      route   hold repair                          586        -42.47 to +13.34     1,530
=======  ======  ===================================  =========  ===================  =======

In release 1.4 the setup repair after the recovery repaired hold to
0 ps in two passes, and the hold repair then took the rest to +10 ps.
In release 1.5 the same setup repair found 2 endpoints, and the hold
repair took 586 from -42.5 ps in one go. That order is the likely
cause. Why the setup repair's pass found so few endpoints was not
determined, since the route stage's state before repair was not
saved.

The earlier version of this section gave the figures below. Where they
differ, the text above takes the new ones.

==================================  ======================  ======================  ===========
Figure                              Earlier version         Printed now             Target
==================================  ======================  ======================  ===========
SLVT cells by stage                 308, 196, 48, 694       308, 196, 48, 694       trace-slvt
Cells from before the tree          432                     504                     trace-slvt
Stage's own swaps back to LVT       18.2 to 15.9 ps and     18.2 to 15.9 ps and     trace-slvt
                                    56.7 to 39.8 ps         56.7 to 39.8 ps
Steps that take Vt back             the power recovery      every stage's repair    trace-slvt
                                    alone                   (122, 502, 578)
Route swaps at 40 ps, own estimate  458 (236 below)         not recomputable        trace-slvt
Sign-off over that estimate         +10.8 ps (median)       not recomputable        trace-slvt
Route swaps at 40 ps, sign-off      not given               594 (100 below)         trace-slvt
Cells at 40 ps at sign-off          1,069 on 302            1,068 on 300            trace-slvt
                                    endpoints, up to 21     endpoints, up to 21
All of them back to LVT             -49.8 ps                -49.8 ps                trace-slvt
One at a time at 40 ps              617, 2.58 uW            632, 2.73 uW            trace-slvt
One at a time at 25 ps              843, 3.71 uW            913, 4.23 uW            trace-slvt
Leakage, cells and block            26.1 of 1,186 uW        26.1 of 1,186 uW        trace-slvt
Port-input hold buffers             554 to 816              554 to 816              trace-ports
vec_data and fill_data              +152, +104              +152, +104              trace-ports
vec_data cells on a shared stem     78 of 136, then none    78 of 136, then none    trace-ports
Capture clocks and launch           within 3 ps and 1.1 ps  within 2.5 ps and       trace-ports
                                                            1.1 ps
Tree latency at FF                  75 to 186 ps against    75.3 to 186.4 ps        trace-ports
                                    73 to 190 ps            against 73.0 to 189.9
Deficit, fill_data and vec_data     25.0 against 24.9 ps,   the same figures, as    trace-ports
                                    28.4 against 31.0 ps,   slack less the hold
                                    before buffers          cells at sign-off
More hold-cell delay a path         8 to 16 ps              12.3 and 14.7 ps        trace-ports
                                                            (medians)
Median hold slack of port paths     33 against 22 ps        33.5 and 33.3 against   trace-ports
                                                            22.8 and 21.5 ps
SLVT on port paths                  none                    none on fill_data and   trace-ports
                                                            vec_data, fill_valid's
                                                            input buffer in 1.5
Hold repair passes                  174, then 1,114 (1.4),  as the table above,     trace-ports
                                    2, then 1,530 (1.5)     with 7 cells before
                                                            the 174 in 1.4
==================================  ======================  ======================  ===========

6 Worst paths of the final layout
=================================

The worst setup paths at SS and hold paths at FF of the final layout
(``make east-checks``, path reports on the sign-off parasitics):

====  ===========  ========================================  ========================================
Rank  Slack ps     Path                                      Cause
====  ===========  ========================================  ========================================
1     +35.9 setup  u_vfilter2.sample[17] to                  22 stages, a ripple of seven full adders
                   u_sad_future.first_sum[8]                 through lane 2's filter output into the
                                                             future SAD, 51 ps of clock skew against
                                                             it
2     +36.5 setup  u_vfilter0.first_inner[33] to             The vertical filter's second adder tree,
                   u_vfilter0.second_sum[59]                 22 stages
3     +36.7 setup  u_vfilter2.first_inner[16] to             The same in lane 2, 23 stages
                   u_vfilter2.second_sum[39]
4     +36.8 setup  u_vfilter3.first_inner[17] to             The same in lane 3
                   u_vfilter3.second_sum[38]
5     +37.0 setup  u_vfilter2.sample[17] to                  As rank 1, the next bit
                   u_sad_future.first_sum[9]
1     +10.8 hold   fill_addr[4] to u_fill_in.land[260]       Port path, two buffers of hold repair at
                                                             the 10 ps margin
2     +10.9 hold   u_offset.phase_product[2][3] to the SI    Scan link from QN to SI under one gate,
                   pin of phase_product[2][2]                no buffer
3     +11.1 hold   vec_data[0] to                            Port path, one delay cell
                   u_vec_fifo.g_skid[0].entry[0]
4     +11.3 hold   vec_data[1] to                            As rank 3
                   u_vec_fifo.g_skid[0].entry[1]
5     +11.5 hold   u_vfilter0 row buffer 15 to the SI pin    Scan link from QN to SI, no buffer
                   of row buffer 70
====  ===========  ========================================  ========================================

The setup paths are the filters' and SADs' adder trees, as in release
1.4, with 10.9 ps more margin than the goal asks. Next would be a
faster adder in the second vertical stage or the SAD's first sum, if a
later release needs the room. The hold paths sit at the repair's
margin; a larger margin on the port paths would be the next step if a
top level reads them lower.

7 Not done
==========

The SADs were left where placement put them rather than held to the
plan's regions under and over the SRAM rows, since the band stayed
within its bound and their paths keep over 35 ps. No placement region
or soft blockage was used. Run H1b's SLVT count and its band density
at global route were not taken before its build was reused. The route
stage keeps its estimate after repair only in its database, and its
state before hold repair is not saved at all, so section 5 gives
neither the slack of the route-stage swaps on that estimate nor the
deficit before repair itself.
