.. ==================================================================
.. j1-m256.rst   Run record J1, release 1.7 with one SRAM a window
.. ==================================================================

==========================================================
Run record J1: release 1.7, one SRAM a window
==========================================================

Release 1.7 is release 1.4's function at 943 ps on release 1.4's
outline and release 1.0's pins, with each frame window in one
fakeram7_256x256 (Kalonji-OCC plan, section 15; Kalonji-OCC interface,
section 8). Its targets stand in ``signoff/kalonji_occ_m256.toml``
(name ``kalonji_occ-m256``) and were committed in 27e414f, from
synthesis alone, before the first complete layout run: setup at SS at
least +25 ps, hold at FF at least +5 ps, standard-cell power at most
12.243 mW and cell area at most 5,859.2 um2, with at most 2,200 hold
buffers and 288 free spare cells as own checks. Run J1a, from commit
ff8b20e, met every goal and is the release's layout. Run F12 (``make
signoff`` on a clean checkout, its own record) built it again.

1 Microarchitecture
===================

A straddled row (x0[4:0] above 21) reads its first word in the first
cycle of its slot and its main word in the second. The 22 slots take
64 cycles, 20 of three cycles and slots 10 and 21 of two, so the final
read falls at I + 69 and the result at I + 82. With every row straddled
a lane has 20 free cycles a block, three apart and five apart across
slots 10 and 11 and across slot 21 and the next slot 0. The RTL was
written twice before any layout. Its first form had a separate 10-byte
holding register with a byte select and two 264-bit entries in each
lane write buffer. Synthesis priced that form at +602.6 um2 and
+0.7655 mW of standard cells over release 1.4, about 6,550 um2 once
laid out at release 1.4's growth, so the RTL was redone before the
targets were set (plan, section 15.5):

==================================  ========  ==========  ==============  ==========
Netlist                             Cells     Registers   Standard cells  Power at
                                                          (um2)           synthesis
==================================  ========  ==========  ==============  ==========
Release 1.4                         28,365    9,358       4,603.8         2.6146 mW
Release 1.7, first form (63d0d4c)   30,306    10,867      5,206.4         3.3801 mW
Release 1.7, kept form (e62d227)    28,814    9,499       4,667.1         2.6468 mW
==================================  ========  ==========  ==============  ==========

The kept form holds a straddled row's first word in the top ten bytes
of release 1.4's read register and uses the lane's write-data register
as the second entry of its write buffer. The derivative's bench passes
all twelve runs on both forms.

2 Floorplan and arrangements
============================

The outline is release 1.4's: core 211.194 x 150.930 um, die 215.514 x
155.250 um (33,458.5 um2). The four window SRAMs stand along the north
edge with their lower edges at 69.072 um, a multiple of 0.048 um, so
that all 2,100 of their signal pins lie on M4 tracks. Each takes 616
sites (33.264 um), and with a 14.04 um channel on each pin side the row
is 189.216 um, 10.989 um from each end of the core. The vector SRAM
stands at release 1.4's place (115.776, 15.120 um).

Two arrangements were laid out through global route on the release's
netlist, each in a build folder of its own (``make m256-arrangements``,
first global route, nothing repaired):

=========================================  =====================  =====================
Figure                                     Mirrored pairs (kept)  All four R0
=========================================  =====================  =====================
Tightest area, share of what detailed      96%                    120%
routing fills easily
Share of the die above 100%                0.0%                   2.0%
M6 grid cells above capacity (map)         0                      1,394
Tracks above 115% (map)                    0                      13
Pin-edge strips M2 to M7, mean / worst     24% / 60%              27% / 63%
Pin-edge strips M6, mean / worst           18% / 93%              18% / 119%
Worst setup slack, first route             +21.9 ps               +30.0 ps
=========================================  =====================  =====================

In the all-R0 arrangement the routes between the lanes and the band
cross the SRAM tops on M6, where its map shows the cells above
capacity. The mirrored pairs share one 28 um channel a pair, so
nothing crosses a macro. Their first route was 8 ps worse on setup,
and the route stage's repair took it to +29.7 ps (run J1a). The pairs
were kept for the congestion. The channel stays at release 1.4's
14.04 um. Before the targets were committed, placements and global
routes in scratch folders, on a stand-in netlist (release 1.4's RTL
with one 256x256 SRAM a lane) and on both forms of the RTL, set the
channel from 10.8 to 18.36 um: the narrower channels sent more routes
over the SRAM tops on M6, and the wider ones gained nothing. Those
runs are not in the repository and their figures are not repeated
here. In them the worst setup paths of both arrangements lay in the
filter, SAD and offset units. The table above is the committed
target's, on the release's netlist.

.. image:: ../doc/congestion_m256_pairs.png
   :width: 360

.. image:: ../doc/placed_m256.png
   :width: 360

The placed picture (``make m256-placed-picture``) colours the cells by
unit. Each lane's read path and write buffer fill its pair's channel,
and the filters and SADs lie in the band under the row as in release
1.4.

3 Run J1a
=========

J1a laid out the kept RTL with release 1.4's flow variant (power
recovery, SCAN_EN_DRIVERS) on the derivative's floorplan with its own
workload activity, and no further setting. Its first sign-off run
failed only on the record check, since ``runs/signoff.csv`` had no row
for the configuration. A second run with ``--record`` wrote the rows
and gave SIGNOFF PASS (29 passed). The figures against release 1.4's
(run F11's build of release 1.4):

==============================  ===============  ===============
Figure                          Release 1.4      Release 1.7, J1a
==============================  ===============  ===============
Setup at SS                     +36.7 ps         +30.8 ps
Hold at FF                      +6.7 ps          +10.7 ps
Standard-cell power             12.208 mW        12.155 mW
Cell area, spares included      5,794.1 um2      5,804.1 um2
Placed cells                    32,884           32,737
Routed wire                     259.4 mm         239.8 mm
SLVT share                      4.5%             2.4%
Hold buffers                    1,673            1,455
Tightest area at global route   117%, 0.8%       96%, 0.0%
                                above 100%       above 100%
Wire capacitance at SS          36.7 pF          33.2 pF
Static IR drop                  1.02%            0.71%
==============================  ===============  ===============

The routed wire fell by 20 mm, mostly on M3, M5 and M6, and M7 took
5.7 mm more. The change was not traced by unit. At global route the
lane paths kept over 600 ps of setup slack (SRAM reads into the read
register, writes into the SRAM) in the scratch runs of section 2.

.. image:: ../doc/layout_m256.png
   :width: 360

4 Hold before repair
====================

The route stage saves the design before its hold repair
(``route/pre_hold.odb``) and reports the hold deficit by class against
its 10 ps margin at global route, before any repair, and again before
the closing hold repair (``route/hold_deficit.txt`` and
``hold_deficit_left.txt``):

=====================  ===============================  ===============================
Class                  Before repair: endpoints under   Before the closing repair
                       10 ps, below 0, worst, deficit
=====================  ===============================  ===============================
SRAM inputs            0                                0
Scan inputs            110, 8, -13.1 ps, 454 ps         18, 4, -4.3 ps, 85 ps
Port paths             394, 343, -42.1 ps, 11,943 ps    331, 277, -44.1 ps, 10,151 ps
Register to register   449, 75, -7.7 ps, 1,882 ps       82, 67, -7.2 ps, 1,029 ps
All                    953, 426, 14,280 ps              431, 348, 11,265 ps
=====================  ===============================  ===============================

The setup repairs between the two reports padded most of the scan and
register-to-register deficit. The closing repair inserted 1,113
buffers, after 58 and 1 in the repairs before it. The port paths keep
most of the deficit. At FF a fill_data bit reaches its pin at 151.2 ps
and the landing entry's clock arrives at 174 to 176 ps, so each bit
needs a delay cell. The hold buffers of the sign-off layout by class,
against release 1.4's:

=====================  ===========  ===========
Class                  Release 1.4  Release 1.7
=====================  ===========  ===========
SRAM inputs            335          0
Scan inputs            79           66
Port inputs            554          650
Register to register   705          739
All                    1,673        1,455
=====================  ===========  ===========

No SRAM input of release 1.7 needed a hold buffer, where release 1.4
had 335. The cause was not traced. Release 1.4's state before repair
was not saved, so the two releases' deficits before repair cannot be
compared.

5 Throughput and power
======================

The bench gives the three throughput figures on the routed release,
each at least 16.038 M blocks/s:

==========================================  ==============  =================
Figure                                      Bench           M blocks/s
==========================================  ==============  =================
Sustained workload (block_cycles)           64.000 cycles   16.569
Worst case, every row straddled             64.000 cycles   16.569
(straddle_block_cycles)
Fill rate of the worst case                 1.000 beats a   16.569
(straddle_fill_beats_per_cycle)             cycle
==========================================  ==============  =================

The power at the workload by group (``make power-breakdown`` on each
sign-off run):

==============================  ===========  ===========
Group                           Release 1.4  Release 1.7
==============================  ===========  ===========
Registers                       6.099 mW     6.072 mW
Clock tree and clock gates      2.832 mW     2.777 mW
Other logic                     2.943 mW     3.011 mW
Hold buffers                    0.292 mW     0.252 mW
Spare cells                     0.043 mW     0.043 mW
Standard cells                  12.208 mW    12.155 mW
SRAMs at the workload           57.064 mW    61.561 mW
==============================  ===========  ===========

The SRAM figure is the sign-off command's at the workload, 4.5 mW
above release 1.4's. This record first put the rise down to the extra
reads of straddled rows, and that cause is wrong. The sign-off figure
is the power stated for each SRAM in the release's locked limits
(``power.macro_mw``) plus what the SRAM timing views charge to the
macros' pins. The stated power rises by 16.4 mW, from 3.5 mW a
256x128 SRAM and 2.0 mW for the vector SRAM in release 1.4 to 11.1 mW
a 256x256 SRAM in release 1.7. The views charge 1.345 pJ on every rise
and every fall of clk with no condition on ce_in, and in both releases
every macro clock runs in every cycle. Each macro is therefore charged
about 2.86 mW internal, 0.129 mW leakage and at most 0.06 mW switching,
accessed or not, and with five macros instead of nine the views' part
falls by 11.9 mW. The views hold no energy for a read or a write,
since they charge by clock edge and not by access, so the straddled
reads do not show in the views' figure at all. Only the signal pins
are charged by their activity (0.013 pJ a transition and the switching
of their nets), at most 0.071 mW a macro.

The table below splits the SRAM figure by macro type, in mW, from each
sign-off run's power by instance (``power/instances.tsv``): release
1.4 from run F12, whose file equals F11's, and release 1.7 from run
J1a, whose file F12 reproduced. The views' column is the internal,
switching and leakage power of one macro, averaged over the type.

============================  =====  ======  ======  =======  ========  ========
Release and SRAM              Count  Stated  Views   Stated   Views     SRAM
                                     each    each    total    total     power
============================  =====  ======  ======  =======  ========  ========
1.4 (F12), fakeram_256x128    8      3.5     3.010   28.0     24.082    52.082
1.4 (F12), fakeram_256x64     1      2.0     2.982   2.0      2.982     4.982
1.4 (F12), all                9                      30.0     27.064    57.064
1.7 (J1a), fakeram7_256x256   4      11.1    3.045   44.4     12.179    56.579
1.7 (J1a), fakeram_256x64     1      2.0     2.982   2.0      2.982     4.982
1.7 (J1a), all                5                      46.4     15.161    61.561
1.7 against 1.4               -4                     +16.4    -11.903   +4.497
============================  =====  ======  ======  =======  ========  ========

The stated and the views' parts add up to the SRAM figure of each
report (``macro_power_mw`` in ``report.json``, 57.0639 and 61.5612 mW)
to within 1e-13 mW, and the reports' total power (69.272 and 73.716
mW) is exactly the standard cells and the SRAMs. The 256x128 macros
range from 3.008 to 3.014 mW in the views and the 256x256 macros from
3.039 to 3.052 mW.

For the IR analysis each window SRAM is charged 11.1 mW and the
vector SRAM 2.0 mW (46.4 mW in all, plan section 15): the drop is 0.71%
(4.97 mV) at worst, at u_lane2's SRAM, against 3%.

Routed wire by layer:

=====  ===========  ===========
Layer  Release 1.4  Release 1.7
=====  ===========  ===========
M2     30.6 mm      31.7 mm
M3     71.7 mm      63.5 mm
M4     47.5 mm      43.1 mm
M5     54.9 mm      47.8 mm
M6     41.1 mm      34.4 mm
M7     13.6 mm      19.3 mm
All    259.4 mm     239.8 mm
=====  ===========  ===========

6 Worst paths
=============

The five worst setup paths at SS all end in the vertical filters'
second adder stage, as in release 1.4. Each runs 22 or 23 stages of
full adders and majority gates in one cycle, with 39 to 45 ps of
useful skew already taken between its clock gates. A carry-save form
of the second stage would be tried next if the margin had to grow.

=====  =========  ======================================================
Rank   Slack      Path
=====  =========  ======================================================
1      +30.8 ps   u_vfilter2.first_inner[16] to u_vfilter2.second_sum[39]
2      +37.1 ps   u_vfilter3.first_inner[17] to u_vfilter3.second_sum[39]
3      +37.3 ps   u_vfilter2.first_outer[62] to u_vfilter2.second_sum[79]
4      +37.6 ps   u_vfilter2.first_inner[49] to u_vfilter2.second_sum[78]
5      +37.7 ps   u_vfilter1.first_inner[0] to u_vfilter1.second_sum[19]
=====  =========  ======================================================

The five worst hold paths at FF are a scan path and the fill port. The
first is a direct wire from one offset register to the scan input of
the next with 21 ps of clock skew, and a delay cell would be its next
step. Ranks 2, 3 and 5 are fill_data bits into the landing entry,
padded by hold repair to its 10 ps margin, and rank 4 is a lane buffer
into the write-data register with 30 ps of skew.

=====  =========  ======================================================
Rank   Slack      Path
=====  =========  ======================================================
1      +10.7 ps   u_offset.phase_product[0][1] to
                  u_offset.g_lane[1].lane_origin[0][1] (scan input)
2      +10.9 ps   fill_data[76] to u_fill_in.land[76]
3      +11.6 ps   fill_data[24] to u_fill_in.land[24]
4      +11.7 ps   u_fill_in.g_lane[2].buffer_data[222] to
                  u_lane2.write_data[222]
5      +11.7 ps   fill_data[27] to u_fill_in.land[27]
=====  =========  ======================================================

7 What was not done
===================

No second layout run was made, since J1a met every goal. The
arrangement comparison stops at the first global route, and its
figures after the route stage's repair were taken only for the kept
arrangement. The SRAM-input hold class of release 1.4 was not traced
further than the clock feeds.
