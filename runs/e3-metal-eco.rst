.. ==================================================================
.. e3-metal-eco.rst   Release 1.3 as a metal-only ECO on release 1.2
.. ==================================================================

====================================================
Run E3: metal-only ECO for the FORCE_NORMAL register
====================================================

Release 1.3 adds configuration register 4, FORCE_NORMAL (Kalonji-OCC
interface, sections 4.1 and 5.5), to release 1.2's routed database by
taking 16 of its 288 spare cells into use and joining them with new
wires on M2 to M6. No cell was added, removed, moved or resized, and
every net that the change does not join kept its wires. The plan of
the change is in the Kalonji-OCC specification, section 11.

The run was made with ``make mo-eco mo-gds mo-views mo-signoff`` on the
build of release 1.2 that run F5 signed off (the same layout, rebuilt
from commit 084e04f with no stage changed), with the stage scripts of
commit e18dc49, and repeated with the recording of the sign-off figures
at commit c4e9f09. The steps and their times are listed below.

==============================  ================================================  ========
Step                            What it does                                      Time
==============================  ================================================  ========
Patched copy                    ``eco/force_normal.patch`` on a copy of release   under 1 s
                                1.1's patched sources
Synthesis                       Frozen script on the patched RTL, for the proofs  under 20 s
                                and sign-off (28,220 cells)
Connections                     Signals and spare cells found by name and         3 s
                                function; 16 spares joined; 35 nets lose their
                                wires
Scratch routing                 36,326 other nets made special (579,789 shapes);  6 s
                                global and detailed routing of the 35 nets
Splice and finish               Routed nets copied into the ECO's DEF by name;    5 s
                                supply, placement and routing checks; database
                                and netlist
GDS and views                   As for release 1.2                                about 2 min
Sign-off                        ``signoff run signoff/kalonji_occ_mo.toml``       14 min
==============================  ================================================  ========

1 Spare cells in use
====================

The spare cells taken, by group, are listed below with the term that
each one computes. Group 12 stands at (111.8, 26.4) um, group 4 at
(121.0, 10.3), group 5 at (147.4, 10.3) and group 6 at (173.8, 10.3).

=====  ========  ======================  ========================================
Group  Cell      Used as                 Term
=====  ========  ======================  ========================================
12     OAI22x1   NAND2 (A2, B2 low)      head bits 63 and 61 both zero (n)
12     NAND2x1   NAND2                   head bits 57 and 56 both zero (n)
12     NOR2x1    NOR2                    index low: bits 57, 56 zero, none in
                                         flight
12     AOI22x1   NOR2 (pairs joined)     config packet: head valid, bit 62 set
4      NAND2x1   NAND2                   head bits 60 and 59 both zero (n)
4      NOR2x1    NOR2                    index high: bits 63, 61, 60, 59 zero
4      OAI22x1   NAND2 (A2, B2 low)      index zero (n)
4      AOI22x1   NAND2 (B1, B2 low)      config packet with bit 58 set (n)
4      AO22x1    OR2 (pairs joined)      write (n)
4      INVx2     INV                     write
5      AOI22x1   AOI22                   next value: write ? value bit 0 : state
5      AO22x1    AND2 (B1, B2 low)       register D: next value unless core reset
5      SDFHx1    flip-flop, SI, SE low   FORCE_NORMAL, on the free clock
6      AO22x1    AO22                    label bit 0 and (not state or range)
6      OAI22x1   OAI22                   label bit 1 with the same term (n)
6      INVx2     INV                     label bit 1
=====  ========  ======================  ========================================

The proof's copy renames the spare cells in use by the rule that the
ECO stage writes to ``eco/in_use.txt``: the flip-flop takes the RTL's
register name ``u_sched.force_normal``, each gate and the four groups'
tie cells the prefix ``used_``. Both proofs of the routed netlist
against the patched RTL then end EQUIVALENT (exit 0), and the sign-off
command's own proof against the synthesized netlist passes 9,780 of
9,780 registers.

2 Changed nets
==============

The 35 nets whose connections changed are listed below with their
routed length before (release 1.2) and after, their vias and their
length on each layer. New wire runs on M2 to M6 only. The 16 new nets
hold 215 um of wire, the 19 existing ones 404 um against 222 um before.

=======================  ==========  =========  ====  ====================================
Net                      Before, um  After, um  Vias  By layer, um
=======================  ==========  =========  ====  ====================================
``_00405_``              5.9         53.3       20    M2 2.5 M3 5.6 M4 13.5 M5 4.0 M6 27.7
``_00461_``              31.9        38.8       24    M2 0.3 M3 3.6 M4 25.0 M5 9.8
``_00462_``              32.4        37.6       33    M2 6.2 M3 7.6 M4 17.6 M5 6.2
``_00464_``              9.7         12.9       18    M2 4.3 M3 4.0 M4 4.6
``_00465_``              14.8        18.9       15    M2 0.9 M3 4.9 M4 13.0
``_00466_``              13.1        28.7       23    M2 4.4 M3 10.3 M4 9.5 M5 4.5
``_00467_``              3.1         11.0       12    M2 1.6 M3 9.3
``_00468_``              6.8         15.5       21    M2 0.8 M3 11.6 M4 3.0
``_09200_``              0.7         10.6       12    M2 0.5 M3 9.1 M4 1.0
``_11805_``              0.2         12.5       12    M2 0.1 M3 0.3 M4 1.5 M5 10.4 M6 0.2
``_12231_``              12.9        29.6       22    M2 5.2 M3 2.2 M4 19.1 M5 3.0
``_12232_``              0.6         18.4       12    M2 0.3 M3 3.8 M4 13.5 M5 0.7
``_12234_``              0.4         18.2       13    M2 0.2 M3 5.0 M4 12.9 M5 0.1
``_12585_``              0.5         11.4       8     M2 0.5 M3 1.3 M4 9.5 M5 0.1
``force_config_58_n``    new         1.4        7     M2 0.1 M3 0.5 M4 0.8
``force_d``              new         4.1        5     M2 3.3 M3 0.1 M4 0.7
``force_index_57_56_n``  new         0.2        4     M3 0.2
``force_index_60_59_n``  new         0.3        2     M2 0.3
``force_index_63_61_n``  new         26.0       10    M2 1.0 M3 1.9 M4 0.1 M5 15.0 M6 8.0
``force_index_high``     new         1.8        6     M2 0.1 M3 0.4 M4 1.3
``force_index_low``      new         27.5       10    M2 0.1 M3 0.2 M4 0.7 M5 16.7 M6 9.7
``force_index_zero_n``   new         0.3        5     M2 0.1 M3 0.2
``force_label0_d``       new         19.3       11    M2 0.2 M3 2.8 M4 14.0 M5 2.3
``force_label1_d``       new         14.6       11    M2 0.6 M3 0.9 M4 5.8 M5 3.6 M6 3.7
``force_label1_d_n``     new         4.2        4     M2 3.5 M3 0.7
``force_next``           new         0.7        2     M2 0.7
``force_normal_n``       new         29.9       18    M2 3.0 M3 0.3 M4 26.2 M5 0.3
``force_packet_config``  new         25.4       10    M2 0.1 M4 0.1 M5 15.3 M6 9.9
``force_write``          new         29.4       16    M2 1.3 M4 27.5 M5 0.6
``force_write_n``        new         29.6       17    M2 21.7 M3 0.6 M4 7.0 M5 0.2
``net2759``              59.7        61.1       69    M2 16.0 M3 10.2 M4 34.5 M5 0.4
``spare_04_low``         8.4         6.9        27    M2 1.2 M3 1.1 M4 4.5
``spare_05_low``         5.4         5.7        28    M2 4.9 M3 0.5 M4 0.3
``spare_06_low``         7.5         6.9        26    M2 5.8 M3 1.0
``spare_12_low``         7.7         6.4        27    M2 2.6 M3 2.6 M4 1.3
=======================  ==========  =========  ====  ====================================

The existing nets gain a branch to a spare group: the head's QN outputs
to groups 12, 4 and 5, the label registers' old next values and the
range bit to group 6, and a copy of the inverted core reset (``net2759``,
21 pins) to group 5. The longest new branch is head bit 0 to group 5
(53 um).

3 Timing of the changed paths
=============================

``make mo-paths`` timed the changed paths on both layouts with each
one's sign-off parasitics, one corner a session. Slack in ps:

===========================  ==============  ==============  ==============  ==============
Path                         1.2 setup, SS   1.3 setup, SS   1.2 hold, FF    1.3 hold, FF
===========================  ==============  ==============  ==============  ==============
Into FORCE_NORMAL (D)        none            +422.6          none            +58.2
FORCE_NORMAL to label bit 0  none            +677.8          none            +70.7
FORCE_NORMAL to label bit 1  none            +695.4          none            +63.3
Into label bit 0, any start  +658.4          +539.5          +53.1           +70.7
Into label bit 1, any start  +642.5          +520.1          +54.7           +63.3
From ``fill_data[183]``      +286.2          +287.6          +5.27           +5.32
Block, worst                 +38.0           +38.0           +5.27           +5.32
===========================  ==============  ==============  ==============  ==============

The worst setup path of the block is the same in both (a vertical
filter stage of lane 1). The worst hold path stays the input port
``fill_data[183]`` into its skid entry, 5.32 ps against 5.27 ps before:
the ECO took nothing from it. The port's net and the clock nets kept
their wires, so the 0.05 ps is taken to come from the extraction of new
wires near the south edge; it was not traced further.

4 Frozen layout and targets
===========================

The sign-off command's frozen check against release 1.2's final DEF,
and the ECO's goals, from the recorded run::

    PASS  frozen       8 of 8 items passed
        pass ports: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass clock_tree: 0 changes
        pass base_layers: 0 changes
        pass layer/M8: 0 changes
        pass layer/M9: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=35
        pass nets_rerouted: 35 (at most 35)
        pass setup_slack_func_SS_ns: 0.038 (at least 0.025)
        pass hold_slack_func_FF_ns: 0.005321 (at least 0.005)

The verdict was SIGNOFF PASS, 30 checks passed, with antenna, rebuilt
views, lower levels and (in the recording run) the record not
applicable.

5 Masks
=======

``make mo-masks`` compared release 1.2's GDS with release 1.3's layer by
layer (``scripts/mask_diff.py``)::

    M2 drawing        20/0    metal  differs  xor 1.730502 um2 in 139 polygons
    V1 drawing        21/0    metal  differs  xor 0.041148 um2 in 127 polygons
    V2 drawing        25/0    metal  differs  xor 0.063828 um2 in 197 polygons
    M3 drawing        30/0    metal  differs  xor 1.897164 um2 in 162 polygons
    V3 drawing        35/0    metal  differs  xor 0.061776 um2 in 143 polygons
    M4 drawing        40/0    metal  differs  xor 6.223152 um2 in 108 polygons
    V4 drawing        45/0    metal  differs  xor 0.049536 um2 in 86 polygons
    M5 drawing        50/0    metal  differs  xor 2.396952 um2 in 50 polygons
    V5 drawing        55/0    metal  differs  xor 0.012288 um2 in 16 polygons
    M6 drawing        60/0    metal  differs  xor 2.687488 um2 in 8 polygons
    mask_diff: PASS, 10 layers differ, none below V1

Every other layer, M1 and every base layer included, is the same. The
check was seen to fail on releases 1.0 and 1.1 (``make
mo-masks-fault``), a base-layer ECO, on well pin, P_SUB pin, GCut,
Active, LIG, LISD, V0 and SDT.

6 What failed on the way
========================

* The frozen check with M1 among its layers failed with 32 changes, all
  V1 vias at the pins that the change joins or cuts from the tie nets
  (``layer/M1: 32 changes: _00405_ (VIA12 new at 150.903 10.341) ...``).
  The integration notes said that a metal-only change uses M2 to M7
  with vias V1 to V7, which holds for the wires, but the check counts a
  V1 via as a shape on M1. The mask comparison shows the M1 mask
  unchanged, since each via lands inside the cell's own M1 pin. M1 was
  left out of the frozen layers and the notes were corrected
  (Kalonji-OCC integration notes, section 11.1).
* The first connection run stopped on the spare cells' dont_touch
  (ODB-0369); the stage now frees the spares it takes while it joins
  them and holds the gates again afterwards.
* The first proof stopped in the step that drops unused spares, since
  the tie cells of the groups in use still drive the inputs left low.
  The tie cells of those groups are now kept under the same rule.
* Release 1.3's first abstract differed from release 1.0's: read back
  from the DEF, the database held the supply pins ahead of the signal
  pins, where the flow's database holds them after, and the abstract
  lists pins in that order. The splice step now writes the supply pins
  last in the DEF's pin section, and ``make mo-check-lef`` finds the
  abstract equal to release 1.0's byte for byte.
* The first path report took the first path group's worst path, not
  the worst of all groups, and read the clock gates' views without the
  sign-off command's arc condition; its block-worst setup read +121 ps
  where sign-off reads +38 ps. Both were fixed before the figures above.

7 Before and after
==================

The main figures of release 1.2 (run F5's layout) and release 1.3, from
the two sign-off runs:

===============================  ===================  ===================
Figure                           Release 1.2          Release 1.3
===============================  ===================  ===================
Setup, SS                        +38.0 ps             +38.0 ps
Hold, FF                         +5.27 ps             +5.32 ps
Hold, SS and TT                  +5.58, +6.31 ps      +6.96, +6.80 ps
Placed cells                     32,593               32,593
Cell area                        5,732.6 um2          5,732.6 um2
Registers timed                  9,359                9,360
Wire length                      268,548 um           268,945 um
Vias                             292,558              292,765
Power at the workload            69.805 mW            69.806 mW
Clock power                      2.991 mW             2.993 mW
Clock skew                       21.1 ps              21.3 ps
Static IR drop                   1.06%                1.06%
Hold buffers (own count)         1,771                1,771
DRC markers judged, LVS          0, clean             0, clean
===============================  ===================  ===================

Every own check of release 1.2 passed on release 1.3 too (floorplan and
pins on the routed DEF, LEF equal to release 1.0's, reset in four-state
simulation and from 16 random start states, scan shift through 16
chains of 9,689 registers with the 32 spare flip-flops left out,
fanout, Vt mix, clock slew, views, hold-buffer bound, clock levels and
power breakdown), as did each release's bench on the other's netlist
(Kalonji-OCC verification, section 10).

8 Not checked
=============

The FORCE_NORMAL register is on no scan chain, so scan neither controls
nor observes it, and the stuck-at faults of its cone and of the label's
new terms are left to the functional bench. The SRAM timing stays
typical-only. The ECO stage has no timing repair of its own; none was
needed, and a new path that missed its margin would show only in the
path report and at sign-off.
