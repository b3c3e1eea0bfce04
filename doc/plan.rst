.. ==================================================================
.. plan.rst   Kalonji-OCC specification and implementation plan
.. ==================================================================

==============================
Kalonji-OCC specification
==============================

Kalonji-OCC is the occlusion classifier of a 4K frame-rate converter,
built as one ASAP7 hard macro with one clock, ``clk``, at 1.06 GHz
(943 ps at SS, 0.63 V, 100 C). Its ports and function are given in the
interface document (Kalonji-OCC interface), which is the reference for
verification. This document gives the units, the cycle schedule, the
clocking, reset and test, and the physical plan.

1 Throughput
============

A 3840x2160 frame holds 129,600 blocks of 8x8 pixels, so 120 frames a
second need 15.552 M blocks/s. At 943 ps a block every 64 cycles gives
16.56 M blocks/s, which leaves 6% of margin. A block every 68 cycles is
the slowest rate that still meets the goal.

2 Units
=======

The design is one flat level, ``kalonji_occ``. Its units are listed
below, one module per file.

===================  ================================================================
Module               Function
===================  ================================================================
kalonji_occ          Top, wiring only
occ_pkg              FILTER_COLS, schedule constants, packet and result formats
occ_reset_sync       Two-stage reset synchronizer and distribution register
occ_clock_gate       Integrated clock gate wrapper, test enable on scan_en
occ_sram_256x128     Window SRAM wrapper (fakeram_256x128)
occ_sram_256x64      Vector SRAM wrapper (fakeram_256x64)
occ_fill_in          Fill skid buffer, barrier mark, a write buffer for each lane
occ_vec_fifo         Vector skid buffer and 256-entry FIFO on the vector SRAM
occ_sched            Packet decode, configuration registers, block issue, credits,
                     barrier wait
occ_offset           Vector scaling and rounding, patch origins, half flags,
                     range check, for 4 frames x 2 vectors
occ_lane (x4)        One frame: read sequence, fill and read arbitration, two
                     SRAMs, 16-way byte shifter
occ_hfilter (x4)     FILTER_COLS horizontal six-tap filters
occ_vfilter (x4)     Row buffer, FILTER_COLS vertical six-tap filters, rounding
                     and clipping
occ_sad (x3)         FILTER_COLS absolute differences a cycle, accumulation for
                     both vectors
occ_classify         Comparisons and label
occ_res_out          Result register and two-entry output buffer
===================  ================================================================

3 Schedule
==========

3.1 Block issue
---------------

The scheduler takes a block packet from the FIFO head and issues it at
most once every T cycles (T = 64 for FILTER_COLS 3 and 4, 128 for 2).
It issues only when the output buffer has room for the block's result
and for every result still in flight. ``occ_offset`` takes
OFFSET_STAGES = 4 cycles and then raises ``lane_start`` in every lane
for one cycle, with the origins and half flags of both vectors held
from then until the next ``lane_start``.

3.2 Reads
---------

With ``lane_start`` high in the cycle after edge E, each lane samples
patch row r at edge E + 2 + ROW_CYCLES r, r from 0 to 21 (rows 0 to 10
of the fg patch, then rows 0 to 10 of the bg patch). ROW_CYCLES is
ceil(6 / FILTER_COLS). Each read takes both SRAMs of the lane. In every other cycle the
SRAMs take one fill beat from the lane's write buffer.

3.3 Latency
-----------

The pipeline after the final read is fixed, so the latency L is one
count. The stages at FILTER_COLS 4 are listed below, with edges counted
from the final read at edge 0.

=====  ===========================================================
Edge   Stage
=====  ===========================================================
0      SRAMs sample the last bg row
1      Read registers take both 128-bit words
2      Byte shifter register holds the row's 11 pixels
3, 4   Horizontal filter, columns 0 to 3
4, 5   Horizontal filter, columns 4 and 5
5..7   Vertical filter and rounding, columns 0 to 3
6..8   Vertical filter and rounding, columns 4 and 5
9      Absolute differences of the last columns
10     SAD accumulators final
11     Comparisons
12     Label and result word
13     ``res_valid`` high with the result
=====  ===========================================================

L is 13 at FILTER_COLS 3 and 4, and 14 at 2, where each filter takes a
third pass over the row and the last pass ends one cycle later. At
FILTER_COLS 4 the second pass uses two of the four filters, and the
other two repeat a column that the SAD units leave out.

4 Internal interfaces
=====================

The units meet at the signals below. Every signal is driven from a
register unless it is marked as combinational.

4.1 Fill to lanes
-----------------

=================  ======  ===================================================
Signal             Width   Description
=================  ======  ===================================================
wr_valid[l]        1       Lane l's write buffer holds a beat
wr_addr[l]         8       Its word-pair address
wr_data[l]         256     Its 32 pixels
wr_take[l]         1       Combinational from lane l: the beat goes into the
                           SRAM input registers at this edge
mark_done          1       A marked beat has been dispatched and every write
                           buffer is empty
barrier_release    1       One-cycle pulse from the scheduler: the marked beat
                           is paired, dispatch may go on
=================  ======  ===================================================

4.2 FIFO to scheduler
---------------------

=================  ======  ===================================================
Signal             Width   Description
=================  ======  ===================================================
head_valid         1       The FIFO head holds a packet
head_data          64      The packet
head_pop           1       Combinational from the scheduler: take the head
=================  ======  ===================================================

4.3 Scheduler and offset to the datapath
----------------------------------------

=================  ======  ===================================================
Signal             Width   Description
=================  ======  ===================================================
lane_start[l]      1       One-cycle pulse, one register for each lane
origin[l][v]       15      origin_t of vector v (0 fg, 1 bg) in frame l:
                           window x, window y, half x, half y
meta_bx, meta_by   9, 9    Block position, held like the origins
meta_range         1       The block is out of range
center_max         14      Configuration registers, stable while a block is
match_max          14      in flight
margin             14
result_valid       1       One-cycle pulse from occ_classify
result             104     result_t
out_count          2       Results held by occ_res_out
=================  ======  ===================================================

5 Reset
=======

``occ_reset_sync`` samples ``rst_n`` in two flip-flops. The second stage
gives ``port_reset``, which resets the registers that drive
``fill_ready``, ``vec_ready`` and ``res_valid``. One more register gives
``core_reset``, which resets every other control register, so the ports
close one cycle before the logic enters reset and open only after it
has left (interface document, section 1). Datapath registers have no
reset. The minimum reset length of three cycles gives two clean samples
of the pin for every edge at which it may be caught in transition, and
``core_reset`` is then high for at least one edge, which is all a
synchronous reset needs.

Every clock gate whose group holds a reset register has ``core_reset``
ORed into its enable, since a synchronous reset needs a clock edge.

6 Clocking and test
===================

There is one clock. The ``func`` mode runs it at 943 ps with ``scan_en``
low, the ``shift`` mode at 10 ns with ``scan_en`` high. Clock gates
(ICGx1_ASAP7_75t_L behind ``occ_clock_gate``) sit on every register group
with an enable, and take ``scan_en`` as their test enable. The SRAM chip
enables are held off while ``scan_en`` is high.

One clock tree from ``clk`` reaches every register, with the clock
gates inside it. The nine SRAM clock pins are taken off the tree before
it is built, because they stand about 85 um north of the logic band and
would see 160 ps of slew as leaves. Each is then driven by a BUFx12f
beside its pin. The two SRAMs of a lane share a feed on the ungated
clock, three buffer levels above the register leaf nearest to the pair,
and BUFx12f repeaters split the way from that feed into spans of 40 um
at most, across and then up the lane channel, so that no clock pin sees
more than 60 ps of slew at SS. The SRAM edge then comes about 20 ps
after that of the registers which write it at FF, and hold buffers on
the SRAM inputs cover the SRAM's hold time of 50 ps.

Every flip-flop is a scan flip-flop (SDFH), stitched into 16 chains by
location after global placement. Within each band of the die the
flip-flops behind one clock gate are stitched together, so that a chain
seldom crosses between clock branches, which would need hold buffers.
The RTL declares ``scan_in`` and ``scan_out``, with ``scan_out`` tied
low until the chains are stitched. ``scan_en`` is buffered as a tree.

7 Floorplan
===========

7.1 Outline
-----------

The outline is derived from the synthesized netlist at a starting
utilization of 54% and an aspect ratio of 1.4:1, with the long edge to
the south, where the neighbours' pins are. The figures below are from
the netlist of run S1 (FILTER_COLS 4).

==============================  ============  =================================
Quantity                        Value         Derivation
==============================  ============  =================================
Cell area with scan flops       5,264.6 um2   Cell outlines, every flop at the
                                              size of its scan twin
SRAM area                       11,938.1 um2  8 x 16.72 x 84.0 + 16.72 x 42.0
Core area                       31,857 um2    (5,264.6 + 11,938.1) / 0.54
Core width                      211.194 um    sqrt(31,857 x 1.4), 3,911 sites
Core height                     150.930 um    559 rows of 0.27 um
Die                             215.514 x     2.16 um around the core
                                155.250 um
SRAM row                        190.08 um     8 x 16.74 + 4 x 14.04
Room at each end of the row     10.56 um      (211.19 - 190.08) / 2
==============================  ============  =================================

7.1.1 Size
~~~~~~~~~~

The planned size of the block is about 35,000 placed cells, with a
ceiling of 70,000 in the locked limits. The figure is measured, not
estimated: run S1 synthesized 28,114 cells at FILTER_COLS 4, and run F1
placed 34,480 cells (not counting 4,248 tap cells) once scan, clock
tree, register copies and hold buffers were added. The outline of
section 7.1 is frozen with the RTL, so the die of 215.514 x 155.250 um
(33,458.5 um2) is also a goal of the limits, at most 33,460 um2.

7.2 Macros
----------

The eight window SRAMs stand upright along the north edge of the core,
west to east in lane order (n-1, n, n+1, n+2). All fakeram pins lie on
the west edge on M4, so each lane's even SRAM is mirrored (MY) and its
pins face those of the odd SRAM across a channel. The channel holds the
lane's SRAM input registers, read registers and byte shifter, about 530
flip-flops and 850 multiplexers, which is about 400 um2 and fills a
14.04 um channel (52 sites) to about 40%. The SRAM pairs of adjacent
lanes abut back to back, since no pins face there. Each SRAM sits on
the M4 track grid so that the router can reach its pins, with a
keep-out of one site on each channel side, so that the channel's rows
keep their rails clear of the SRAM and are wide enough for taps.

Each lane's filters are placed south of its SRAM pair. The vector SRAM
stands in the middle of the logic band, about 15 um above the south
pins, with the FIFO, the scheduler and the offset unit around it.

7.3 Pins
--------

Every stream pin lies on the south edge on M5, west to east with the
LSB first, in this order: fill_valid, fill_ready, fill_last,
fill_frame, fill_addr, fill_data, vec_valid, vec_ready, vec_data,
res_valid, res_ready, res_data. The 441 pins are spread over the edge.
clk, rst_n, scan_en, scan_in and scan_out lie on the west and east
edges at the height of the logic band. Signals are routed on M1 to M7.

8 Power grid
============

VDD and VSS run as M1 and M2 rails along the cell rows. The rails climb
through narrow straps on M5 (0.12 um, 5.4 um pitch) and M6 (0.288 um,
5.4 um pitch) to straps on M7 (0.544 um, 10.8 um pitch), M8 (1.6 um,
10.8 um pitch) and M9 (1.6 um, 12 um pitch) over the whole core. The M9
straps are the block's supply pins. A stack from the rails straight to
M9 would leave an M7 pad as wide as the M9 strap, beyond the 0.64 um
that M7 allows, so every stack ends on the M7 straps. The M5 straps
cross the SRAMs' M4 supply pins and connect to them there. The vias
from M6 to M7 and from M8 to M9 use a wider cut pitch than the grid
generator picks, since its arrays break the cut spacing rules.

The grid is judged by the static IR drop at the workload's power, with
3.5 mW for each window SRAM and 2 mW for the vector SRAM, against 3% of
the supply, fed over the M9 pins. Run F1 measured 1.07%.

9 Timing budgets
================

The port budgets leave the time inside the block listed below, less
28 ps of setup uncertainty. Every input goes straight into a register
and every output comes from one, except ``res_ready``, which pops the
output buffer directly. A result held at the port would otherwise be
taken twice.

==============  =============  ==================  =================================
Interface       Outside delay  Inside the block    Path inside
==============  =============  ==================  =================================
fill_*          470 ps         473 ps              Pin to the skid buffer register
vec_*           425 ps         518 ps              Pin to the skid buffer register
res_valid,      380 ps         563 ps              Register to pin
res_data
res_ready       380 ps         563 ps              Pin through a buffer tree to the
                                                   output buffer's clock gate and
                                                   state registers
==============  =============  ==================  =================================

The SRAM clock-to-output is 218 ps in its typical-only view, taken with
a 10% derate at every corner. The read data are registered raw beside
the macros, and the byte rotation takes the next stage. Every SRAM
input comes from a register beside the macro.

10 Release 1.2: power and hold-buffer recovery
==============================================

Release 1.2 is release 1.1's function, the patched sources, laid out
anew by the project's stage scripts under ``FLOW_VARIANT=lp`` with
release 1.0's outline, pins and abstract, so that its LEF equals 1.0's.
Releases 1.0 and 1.1 read none of what changes under the variant. The
measurements behind each choice below are in the run record of the
recovery (runs L1 to L3).

10.1 Targets
------------

Set in the sign-off configuration ``kalonji_occ-lp`` before the first
run, with the release 1.1 figures of run F3:

===========================  ============  ==========================
Figure                       Target        Release 1.1 (F3)
===========================  ============  ==========================
Standard-cell power          <= 12.4 mW    13.50 mW
Cell area, spares included   <= 5,962 um2  5,962 um2
Setup at SS                  >= +25 ps     +64.1 ps
Hold at FF                   >= +5 ps      +8.6 ps
Hold buffers                 <= 2,200      4,438
===========================  ============  ==========================

The hold buffers are counted by the project's hold-buffer report and
bounded by its own check (``make check-hold-buffers``).

Skew between clock-gate levels: for registers that exchange data, the
capture arrival less the launch arrival, as ``make clock-levels``
reports it on the routed layout, has a mean within +-10 ps for every
pair of levels, and every pair lies within +-30 ps at SS and within
+-20 ps at FF. A setup path that loses 30 ps to skew at SS would take
the whole 25 ps target, and at FF a skew of 20 ps is the delay of one
HB4 hold buffer.

10.2 Changes
------------

* Hold buffers. Hold is repaired once, on the global routes, after the
  power recovery, with HB2xp67 to HB4xp67. HB1xp67 is left out: on the first
  layout of release 1.2, hold repair placed 4,561 buffers with it and
  3,885 without it (run L1). Repaired before the recovery, hold took
  300 more buffers (runs L1b and L2).
* SRAM clocks. Each lane's SRAM feed is the free-clock buffer whose
  arrival plus 0.6 ps a micron to the SRAM pins is the earliest, so that
  the SRAMs clock ahead of the registers that write them and meet their
  50 ps hold time by the clock. The SRAM paths keep over 450 ps of setup
  both ways.
* Scan. The chains are stitched again after the clock tree, each chain
  keeping its registers but taking them leaf by leaf in the order of
  the tree, so that a link seldom crosses two branches.
* Power recovery. After setup repair to a 20 ps margin on the global
  routes, RVT cells and the small drive strengths (xp33, xp5, xp67,
  x1p) are freed and the timer's power recovery gives the setup slack
  beyond 20 ps back. It is priced by the power of the workload test:
  the ports of the patched bench's workload run, written as a VCD by
  ``make lp-power-test``, are replayed through the netlist. Without that
  test the recovery priced area alone and was taken back whole (runs
  L1b and L2). Registers whose paths in and out keep 40 ps become the
  RVT SDFHx1. The 20 ps margin comes from sign-off's extraction, which
  read 10 to 35 ps better setup than the global-route estimate.
* Port drivers. The cells that drive the output ports are held during
  the recovery and its repairs, so that they keep release 1.0's
  strength: left to the recovery, 106 of the 123 became HB2xp67 delay
  cells, and the views' output transition at the largest load rose from
  626 to 810 ps.
* Fill. Release 1.2 also fills with RVT filler cells.

Cells that stay on the don't-use list in release 1.2, and why:

==========================  ==================================================
Cells                       Reason
==========================  ==================================================
RVT clock buffers           A tree built of RVT buffers had 710 buffers and
                            45 ps of skew against 566 and 22 ps, and 2,881
                            hold buffers at global route (run L2 trials)
DFFHQx4                     No scan twin; every register is a scan register
DFFL, DHL, DLL              Latches and falling-edge registers: the design
                            has none
ICG                         The clock gates are instances of the RTL
HB1xp67                     See hold buffers above
==========================  ==================================================

Tried and not kept (run L2 and L3 trials, judged at global route and by
a partial sign-off): clock subtrees of the input-port registers moved one
buffer up the tree (port buffers 679 to 320, but register-to-register
buffers 795 to 1,444, since those registers launch into the lane
buffers); the register leaf buffers swapped to RVT after the tree (2,502
hold buffers); a lower recovery margin of 12 ps (no power gained, setup
+28.9 ps); the power test in placement as well (12.69 mW against 12.75,
but 2,219 hold buffers); and the timer's option to spend slack beyond
the target (2,416 hold buffers).

10.3 Spare cells
----------------

32 groups of 9 spare cells, 288 in all, about 1% of the logic cells,
are placed after placement and before the clock tree, fixed, and kept
from every repair. Each group holds an SDFHx1 scan flip-flop, INVx2,
BUFx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1 and XOR2x1, all LVT,
and a TIELOx1 that holds every input of the group low. The groups stand
on a grid of 8 columns and 4 rows over the logic band below the SRAM
row, at a pitch of about 26.4 um by 16.2 um; a grid point on the vector
SRAM moves beside it. Every spare name begins with ``spare_``.

The spare flip-flops are clocked by the free clock, as leaves of the
tree, so that a metal-only change may take a register on any clock
branch. Their data, scan input and scan enable are tied low: they hold
a constant, start no timed path, belong to no scan chain, and their
outputs are unconnected. The own checks count them apart (scan chains,
fanout), and the proofs of the routed netlist drop them once none of
their outputs is found in use.

11 Release 1.3: FORCE_NORMAL as a metal-only change
===================================================

Release 1.3 adds configuration register 4, FORCE_NORMAL (Kalonji-OCC
interface, sections 4.1 and 5.5), to release 1.2's routed database. The
change takes only release 1.2's spare cells into use: no cell is added,
removed, moved or resized, the tie cells stay, and the base layers, the
clock tree and the supply mesh on M8 and M9 keep their shapes. New
wiring joins the spare cells on M2 to M7. The RTL change is the patch
``eco/force_normal.patch`` on release 1.1's patched sources, applied by
``make`` to a copy under ``build/mo/src``.

11.1 Targets
------------

The targets were set in the sign-off configuration ``kalonji_occ-mo``
before the first ECO run:

=============================  ============  ==============================
Figure                         Target        Reason
=============================  ============  ==============================
Cells added, removed, resized  0 each        Metal-only change
and moved
Nets rerouted                  <= 35         The nets whose connections the
                                             ECO script changes
Setup at SS                    >= +25 ps     Release 1.2's recovery margin
Hold at FF                     >= +5 ps      Release 1.2's recovery margin
=============================  ============  ==============================

The 35 nets are the 16 new nets on the outputs of the spare cells in
use, the 15 existing nets that the new gates read or whose label
registers move to the new terms, and the tie nets of the 4 groups drawn
on. The frozen table keeps ports, pins, pin order, outline, clock tree
and base layers against release 1.2's final DEF, and the layers M8 and
M9. M1 is not held there: the frozen check counts the V1 vias at the
pins that the change joins or cuts as M1 shapes, although the M1 mask
does not change (run record E3).

11.2 Logic
----------

The register and the label's new term are, with s the register, ::

    write    = config_write and (index = 4)
    s'       = not core_reset and (write ? value[0] : s)
    label'   = label and (not s or out_of_range)

The second line holds the label's old next value wherever it is 11,
since an out-of-range block is labelled 11 at any setting. Both label
bits take the same term.

Synthesis of the patched RTL (``build/mo/kalonji_occ/synth``) gives the
register's next state in 12 cells, some shared with the other
registers' decode, as an AO21 of a write-or-reset term
with two AND terms, and folds FORCE_NORMAL into the label's centre-match
term, an AND2 ahead of the existing AO21 and AO32 of the label bits. A
metal-only change cannot rebuild those existing cells, so the terms are
mapped anew onto the spare types, reading the layout's existing nets,
and the label's new term follows the old next value instead of entering
it. The proofs of the routed netlist (Kalonji-OCC verification, section
10.3) show the result equal to the patched RTL.

The head of the vector FIFO gives the packet's fields from the QN
outputs of its registers, so the decode reads those directly and needs
true polarity only for the packet type's bit 62 and for bit 58 of the
index. Bit 58 comes from an existing inverter on its QN, bit 62 from a
NOR with the head's valid bit, and "no block in flight" from the
existing NAND of the two count bits' QN outputs. The gates map onto the
spare cells as listed below. An AOI22 with the two pins of each pair
joined is a NOR2, an AOI22 or OAI22 with one pair tied low a NAND2,
and an AO22 with the two pins of each pair joined an OR2; inputs not
listed stay on the group's tie net.

=====================  =====  ============  ==========================================
Term                   Group  Cell          Inputs
=====================  =====  ============  ==========================================
index 63, 61 zero (n)  12     OAI22 (NAND)  QN of head bits 63 and 61
index 57, 56 zero (n)  12     NAND2         QN of head bits 57 and 56
index low              12     NOR2          the term above, blocks in flight
config packet          12     AOI22 (NOR)   QN of head valid and of head bit 62
index 60, 59 zero (n)  4      NAND2         QN of head bits 60 and 59
index high             4      NOR2          terms 63, 61 and 60, 59
index zero (n)         4      OAI22 (NAND)  index high, index low
config 58 (n)          4      AOI22 (NAND)  config packet, head bit 58
write (n)              4      AO22 (OR)     index zero (n), config 58 (n)
write                  4      INV           write (n)
next value             5      AOI22         write and QN of head bit 0, write (n)
                                            and the register's QN
register D             5      AO22 (AND)    not core_reset, next value
FORCE_NORMAL           5      SDFHx1        D above; SI and SE stay tied low
label bit 0            6      AO22          old D with the register's QN, old D
                                            with out of range
label bit 1 (n)        6      OAI22         register's QN or out of range, old D
label bit 1            6      INV           label bit 1 (n)
=====================  =====  ============  ==========================================

The groups are chosen by distance to the signals that they join:
groups 12 and 4 stand beside the FIFO head's registers (x 111 to 117
um, y 13 to 22 um), group 5 between them and the label registers, and
group 6 beside the label registers (x 164 um, y 5 um). The copy of the
inverted core reset is the one whose nearest load is nearest to group
5. The routed lengths are in run record E3: 215 um on the 16 new nets,
the longest 30 um, and 404 um on the 19 existing nets that are routed
again, against 222 um before. Every new path has hundreds of
picoseconds of setup slack at SS.

11.3 The register and scan
--------------------------

FORCE_NORMAL is release 1.2's spare flip-flop of group 5, which stands
on the free clock, so the register needs no clock gate. It holds its
value through an AOI22 mux and is cleared synchronously by the core
reset, which lasts longer than one cycle. Its scan input and enable
stay tied low, so it is on no chain and the chain table does not
change. Scan therefore neither observes nor controls it: its cone
(index decode, mux, reset term) and its two label terms are tested by
the functional patterns of the bench only.

11.4 Routing
------------

The router rips up and moves the regular nets near those it routes,
fixed wires and dont_touch included. The ECO stage therefore routes in
a scratch session from the DEF in which every net that the ECO leaves
alone is made special, its wires special shapes that the router treats
as fixed, and only the 35 changed nets are regular. Their new wires
are then copied into the ECO's DEF by net name, so that every other net
keeps its wires exactly. The stage refuses a cell that differs in
master or place from the start, a spare that is not of the expected
kind or is already in use, and an input that is not on its tie net.

11.5 Spare cells left
---------------------

The change takes 16 of the 288 spare cells: in group 4 the NAND2,
NOR2, AOI22, OAI22, AO22 and INV; in group 5 the flip-flop, AOI22 and
AO22; in group 6 the AO22, OAI22 and INV; in group 12 the OAI22,
NAND2, NOR2 and AOI22. The other 28 groups are whole, and the 272 cells
left, with every tie cell, are free for later changes.

12 Release 1.4: data held still at the clock gates
==================================================

Release 1.4 is release 1.3's function (the tie rule of 1.1 and
FORCE_NORMAL of 1.3), unchanged at every port cycle for cycle, laid out
anew to meet the standard-cell power that release 1.2 missed. The RTL
change is the patch ``eco/data_hold.patch`` on release 1.3's patched
sources, applied by ``make`` to a copy under ``build/dg/src``, and the
copy is laid out with release 1.2's flow variant and plan (section 10):
RVT registers, the 288 spare cells on the same grid, SRAM clocks fed by
arrival, scan order by clock leaf, recovery priced by the workload's
power and hold repaired once. The outline, pins and abstract are
release 1.0's. The measurements behind each choice are in run record
D1.

12.1 Targets
------------

Set in the sign-off configuration ``kalonji_occ-dg`` before the first
layout run, with release 1.2's power test so that the figures compare:

===========================  ============  ==========================
Figure                       Target        Release 1.2 (F7)
===========================  ============  ==========================
Standard-cell power          <= 12.4 mW    12.74 mW
Cell area, spares included   <= 5,962 um2  5,732.6 um2
Setup at SS                  >= +25 ps     +38.0 ps
Hold at FF                   >= +5 ps      +5.3 ps
===========================  ============  ==========================

Every own check of release 1.2 runs on release 1.4 with 1.2's bounds
(2,200 hold buffers, the skew plan of section 10.1, the LEF equal to
1.0's, 288 spare cells).

12.2 Where the power goes
-------------------------

At the workload, release 1.2's registers see 1,821 D-input transitions
a cycle against 967 output transitions. Three groups make 62% of them,
each moving two to four times as often as its output:

====================================  ====  ========  ========  =========
Group                                 Bits  D/cycle   Q/cycle   Gate open
====================================  ====  ========  ========  =========
Lane write buffers (``u_fill_in``)    1024  483       126       24%
Read pairs (four lanes)               1024  394       104       27%
Skid entries (``u_fill_in``)          534   249       128       49%
====================================  ====  ========  ========  =========

A D transition with the clock held low by a shut gate costs an SDFHx1
about 0.5 fJ at the typical corner, since its master latch is then
transparent. A gate output that changes costs about the same, plus its
wire. A hold therefore saves power only where it removes more
transitions than its own cells and select wires make.

The skid entries both take their D inputs from the ``fill_data`` port,
which carries a new beat nearly every cycle, while each entry loads
every second beat. The head of the buffer was a 267-bit multiplexer of
the two entries selected by the read pointer, which toggled on every
beat; placement gave that pointer 31 copies to drive the select pins.

12.3 Changes
------------

* Skid buffer. The two entries become a landing entry, which takes
  every accepted beat from the port, and an older entry, which takes the
  landing entry's beat only when a new beat arrives before the landing
  entry's beat is dispatched. The older entry is the head while it is
  valid. Only one entry's input is the port, and the head's select,
  the older entry's valid bit, changes only around stalls. The older
  entry's input is held at zero while its gate is shut, by an AND with
  its gate's enable, whose select also changes only around stalls.
  The buffer keeps two entries, its order and its ready timing, so the
  ports see the same cycles.
* Lane write buffers and read pairs: no hold. A hold needs a select
  that changes with the gate's enable. Each lane buffer loads on every
  fourth beat and each read pair on about every fourth cycle, so the
  selects would change about every other cycle across 256 to 264 bits
  each. The first layout held the lane buffers by taking their own
  output back through an AO32 with the head: their D transitions fell
  from 483 to 126 a cycle and their flops saved 0.26 mW, but the select
  trees drew 0.33 mW and 1,046 inverters were needed to bring the
  registers' QN back, and the block drew 12.73 mW against 12.74 (run
  D1a, run record D1). A hold of the read pairs has the same select rate and
  would also have taken 141 um2 that the area target does not leave.
  Their inputs still move while the gates are shut.
* Scan-enable drivers. The nets from the scan_en tree into the clock
  gates' test pins are constant under the functional constraints, so no
  repair looks at their slew. After the recovery, the drivers of those
  nets take the x4 size of their own kind (``SCAN_EN_DRIVERS``, set by
  ``flow/dg.mk``): an INVx1 on one of them broke the 320 ps limit at
  sign-off by 4.2 ps on the layout of run D1c.

Tried and not kept: the skid entries and lane buffers placed in a region
beside the ``fill_data`` pins, so that the wires to the lanes would
carry each lane's beats only (run D1d). Wire length rose from 259,440
to 295,440 um, the head's fan-out to the four buffers drew more, not
less, and the block drew 12.41 mW with hold at +4.6 ps. Fewer and
larger clock leaf clusters were not tried: the tree's leaves already
stand at 46.5 ps of the 48 ps slew that the tree builder aims at.

12.4 Spare cells and scan
-------------------------

Release 1.4 is a new base, so all 288 of its spare cells are free
again. They stand in the 32 groups of section 10.3 on the same grid.
FORCE_NORMAL is an ordinary register of the netlist in release 1.4: a
scan flip-flop on the free clock with its hold multiplexer in front,
synchronously cleared by the core reset and on a scan chain like the
other registers.

13 Release 1.5: 1.25 GHz speed grade
====================================

Release 1.5 is release 1.4's function, unchanged at every port cycle
for cycle (latency 13, 64 cycles a block), clocked at 1.25 GHz (800 ps
at SS, 0.63 V, 100 C) for 4K144. The setup and hold uncertainties stay
at 28 and 8 ps, and the port budgets stay the same in picoseconds (fill
470, vectors 425, results 380), since the neighbours' pins and timing
do not change. Scan shift stays at 100 MHz. The outline, pins, pin order
and abstract are release 1.0's. The limits of the grade are locked in
``signoff/kalonji_occ_sg.limits.toml``: they differ from the block's
only in the period, the throughput goal (which carries the refill of
each block row) and the SRAM power of the analysis (4.2 mW a window
SRAM and 2.4 mW for the vector SRAM). The functional constraints of the
grade are ``constraints/func_sg.sdc``. The sources are release 1.4's
patched sources with a design.json that names the grade's clock
(``eco/speed_grade.patch``), applied by ``make`` to a copy under
``build/sg/src``; no RTL changes. The measurements behind each choice
are in run record G1.

13.1 Targets
------------

Set in the sign-off configuration ``kalonji_occ-sg`` before the first
layout run:

===========================  ============  ==============================
Figure                       Target        Reason
===========================  ============  ==============================
Setup at SS                  >= +15 ps     The block's timing model and
                                           the flat block differ by up to
                                           14.6 ps at a port (integration
                                           notes, section 8)
Hold at FF                   >= +5 ps      As for release 1.4
Standard-cell power          <= 15.5 mW    Release 1.4's 12.21 mW scaled
                                           by 943/800 is 14.39 mW, and
                                           about 1.1 mW for the grade's
                                           Vt, sizes and adders
Cell area, spares included   <= 6,660 um2  Release 1.4's 5,794 um2 plus
                                           15%
===========================  ============  ==============================

The power is measured with the workload's power test of releases 1.2 and
1.4, run at 800 ps. Every own check of release 1.4 runs on release 1.5
with its bounds: 2,200 hold buffers, the skew plan of section 10.1, the
LEF equal to 1.0's, 288 spare cells, SLVT at most 32% of cells and
clock slew at most 60 ps.

13.2 Path classes at 800 ps
---------------------------

Release 1.4's routed layout, timed at 800 ps on its own sign-off
parasitics (``make sg-paths-14``), misses setup by 106.3 ps. The worst
400 endpoints fall into the classes below, where the slack lacking is
against the +15 ps target. The port paths are a class of their own:
balancing the pipeline stages cannot help them, and the clocks check
holds port registers near the mean clock arrival, so skew cannot buy
much there either.

=================================  =========  =========  ============
Class (end points)                 Endpoints  Worst ps   Lacking ps
=================================  =========  =========  ============
Second vertical filter stage       77         -106.3     121.3
Horizontal filter                  61         -95.5      110.5
Vector scaling                     87         -93.7      108.7
Horizontal-to-vertical hand-off    83         -91.9      106.9
First vertical filter stage        59         -86.3      101.3
SAD sums                           15         -82.2      97.2
Classification                     1          -76.8      91.8
Vector FIFO                        5          -68.7      83.7
Fill port into the skid buffer     12         -24.8      39.8
=================================  =========  =========  ============

All classes but the fill port are register-to-register paths of 18 to
30 cells through the adder trees of the filters, the scaling and the
SAD sums, which synthesis built for 943 ps. Synthesis builds each
sum or tree of sums with one carry network whose width follows the
timing, so a synthesis under the grade's clock is the first fix for
all of them, and an RTL change is made only for a class that it,
sizing, Vt and the tree leave short. The fill port paths run from
``fill_valid`` through the accept logic into the skid buffer's gate
enables and the older entry's hold, 4 to 10 cells after 470 ps
outside the block. They are left to repair at layout; an RTL change
that takes the gate enables from a registered signal was kept in
reserve.

Synthesized at 800 ps and laid out with release 1.4's flow variant,
the netlist leaves every class above the target at global route before
any repair, and the fill port paths and the vector port paths are the
worst after repair (run record G1, runs G1a and G1e). No class needed
an RTL change, so release 1.5 has none.

13.3 Levers
-----------

Each lever was priced by a whole layout and a sign-off run of its
figures (run record G1):

==================================  ========  ========  =========  ==========  ======
Run and lever                       Setup SS  Hold FF   Cell       Cell area   SLVT
                                                        power      (um2)       cells
==================================  ========  ========  =========  ==========  ======
G1a: release 1.4's flow at 800 ps   +25.7 ps  +7.8 ps   15.10 mW   5,923.3     2,382
G1b: registers left LVT             +29.5 ps  +6.4 ps   15.70 mW   6,002.8     2,951
G1c: synthesis at high effort       +10.9 ps  +10.1 ps  14.61 mW   5,835.3     2,090
G1d: SLVT barred everywhere         +25.1 ps  +9.6 ps   14.98 mW   5,969.1     493
G1e: SLVT from repair alone         +25.1 ps  +10.0 ps  14.98 mW   5,986.8     1,248
==================================  ========  ========  =========  ==========  ======

* Register Vt. The route stage of release 1.4 makes a register the RVT
  SDFHx1 where its paths keep 40 ps of slack, and 9,246 of the 9,740
  registers qualify at 800 ps as well. Left LVT, they cost 0.60 mW for
  3.8 ps of setup that the target does not need, so the grade keeps
  RVT registers.
* SLVT. With SLVT free in synthesis, 2,138 of the 2,352 SLVT logic
  cells of run G1a sat on paths with more than 40 ps of setup slack.
  Release 1.5 synthesizes in LVT alone (``SYNTH_LVT_ONLY``) and lets
  the layout's repair bring in SLVT where a path needs it. That halves
  the SLVT cells, saves 0.11 mW and adds 2.2 ps of hold, for 0.6 ps of
  setup and 63 um2. Barring SLVT from repair as well gives the same
  figures but leaves the repair no fast cells on the port paths.
* Adders. Synthesis at high effort built smaller trees (5,835 um2,
  0.49 mW less) but lost 14.8 ps of setup on the fill port paths into
  the landing entry, whose registers it placed farther from the pins,
  and missed the target. The grade keeps the default effort.
* Clock tree. The tree of release 1.4 is kept. On the final layout the
  level-pair means stay within the plan of section 10.1 (clock-level
  report), and no class is short of a few ps that skew could give.
* The gather's registers beside their macros and sizing beyond the
  flow's repair were not needed, and not tried.

13.4 Vt plan
------------

SLVT is placed only by the repair of the layout stages, on the paths
that need it, and the registers are RVT where their paths keep 40 ps.
The SLVT cells of the final layout by the class of the worst path
through them, their leakage at the power test and the registers by Vt
are given by ``make sg-vt-classes`` (run record G1, section 4).

13.5 Spare cells and scan
-------------------------

Release 1.5 is a new base with release 1.4's flow variant: 288 spare
cells in the 32 groups of section 10.3 on the same grid, all free, SRAM
clocks fed by arrival, scan order by clock leaf, the scan_en drivers of
release 1.4, and hold repaired once.

14 Release 1.6: east-facing derivative
======================================

Release 1.6 is release 1.4's function at 1.06 GHz (943 ps), unchanged
at every port cycle for cycle and built from the same RTL, on an outline
turned for a slot that is taller than it is wide. The frame cache and
the interpolator lie east of the block, so fill, vectors and results
leave by the east edge. The limits are locked in
``signoff/kalonji_occ_east.limits.toml``: every limit of the block, a
die of at most 33,460 um2 and a throughput goal that carries the window
refill of each block row (16.038 M blocks/s; 64 cycles a block give
16.569). The sources are a copy of release 1.4's patched sources under
``build/east/src``, and ``make east-rtl-tree`` shows the two trees
equal file for file. The flow selects the derivative's scripts with
``FLOORPLAN=east`` (``flow/east.mk``). Run record H1 holds the
measurements.

14.1 Outline
------------

The core keeps release 1.0's area at the same 54% starting utilization
(5,286 um2 of cells with scan flops and 11,938 um2 of SRAM) and turns
it, so that the long edges run north to south:

============  ==================  ===============  ==================
Item          Grid                Size             Area
============  ==================  ===============  ==================
Core          2,795 sites x 782   150.930 x        31,867 um2
              rows                211.140 um       (1:1.399)
Die           2.16 um margins     155.250 x        33,450.2 um2
                                  215.460 um       (limit 33,460)
============  ==================  ===============  ==================

The rows stay horizontal and every SRAM stays upright.

14.2 Macros
-----------

A window SRAM is 16.72 x 84.00 um with every signal pin on one vertical
edge on M4: read data in the lower 37 um, write data above it, and the
address, enables and clock at the top. The eight window SRAMs form two
rows of four against the west edge of the core. Each lane keeps its
mirrored pair with the 14.04 um lane channel between the pins, so a row
is 2 x (2 x 16.74 + 14.04) = 95.02 um wide, and an east strip of
55.9 um runs the full height beside the rows.

========  ============  =============  ==================================
Row       Lanes         Orientation    Lower edge
========  ============  =============  ==================================
North     0 (n-1) west  even MY, odd   129.264 um, a multiple of 0.048 um,
          1 (n) east    R0             the top 0.036 um under the core
South     3 (n+2) west  even R180,     2.184 um, 0.024 um plus a multiple
          2 (n+1) east  odd MX         of 0.048 um
========  ============  =============  ==================================

Lanes 1 and 2, which the centre SAD compares, stand one above the other,
and each SAD's pair of lanes is adjacent. The south row is mirrored in
y, so its read pins face the middle band as the north row's do, and R180
keeps the even SRAM's pins facing the odd one's. The SRAM pins lie
0.060 + 0.288k um above an upright macro's lower edge and the M4 tracks
at 0.012 + 0.048k um, and the macro is 84.000 um tall. An R0 or MY
macro therefore stands on a multiple of 0.048 um, and an MX or R180
macro on 0.024 um plus a multiple of 0.048 um. Otherwise all 1,068
signal pins of the south row would lie half a track off. The floorplan
stage checks every SRAM signal pin on a track and stops otherwise.

The vector SRAM stands upright in the east strip at x = 116.370 um,
just north of the middle band (lower edge 129.600 um, a multiple of
2.16 um where rows and tracks meet), beside the vector pins, with its
pins facing west to the scheduler and 20 um left to the east edge for
the port registers. The halos are those of release 1.0: 1.08 um, and
one site on the window SRAMs' pin sides.

14.3 Regions
------------

Between the rows lies a middle band of 211.14 - 2 x 84.0 = 43.1 um.
Inside the halos it holds 150 full rows (40.5 um, from 87.264 to
128.184 um), 6,176 um2 over the full width, of which 3,888 um2 lie
beside the SRAM pairs. Synthesis gives the units' cell areas below,
with each unnamed gate counted with the registers that it feeds
(``make east-unit-areas``):

=================================  ==========  =====================
Unit                               Area um2    Planned region
=================================  ==========  =====================
Filters of one lane (x 4)          578 - 586   Middle band
SAD units (x 3)                    50 each     Middle band
Lane read path, shifter (x 4)      342 - 343   Lane channels
Fill skid buffer, lane buffers     652         Fill pins, channels
Offset, scheduler, vector FIFO     600         Around the vector SRAM
Classifier and result buffer       124         North of the east strip
=================================  ==========  =====================

The four lanes' filters and the three SADs come to 2,483 um2 at
synthesis, about 2,730 um2 once placed with release 1.4's growth of
10%. Beside the pairs alone that would be 70% of the band, against a
placement density of 62%, so the band is planned over its full width at
about 44%: the filters of lanes 0 and 3 beside their pairs, those of
lanes 1 and 2 and the centre SAD east of the pairs, the past SAD under
the north row and the future SAD over the south row. The band's density
is reported at global placement, placement and global route
(``make east-band-density``) against a bound of 50%, which leaves room
for the glue logic and buffers that placement adds. The standard-cell
rows hold about 19,900 um2, so cells fill about 30% of them on average.

14.4 Pins
---------

The 441 stream pins lie on the east edge on M4, the horizontal layer
that a vertical edge needs, from south to north with the LSB first in
release 1.0's order. They spread from 1 um inside the core's south end
to 1 um inside its north end (3.16 um from each corner), 0.475 um apart
on average, each on the nearest M4 track:

===========================  ======  ===================
Group                        Pins    Span on the east edge
===========================  ======  ===================
fill_valid to fill_data      269     3.2 to 130.5 um
vec_valid to vec_data        66      131.0 to 161.9 um
res_valid to res_data        106     162.4 to 212.3 um
===========================  ======  ===================

The 35 clock, reset and scan pins lie on the west edge in the middle
band on M4, 22 tracks (1.056 um) apart, so that they span 35.9 um
inside the band's 40.9 um between the SRAM halos: scan_in[0] to
scan_in[15] from the north, then scan_en, clk and rst_n, then
scan_out[0] to scan_out[15]. ``make east-check-floorplan`` holds the
stream pins to the east edge on M4 in order, every other pin to the
west edge in the band at 1.08 um or less, and signals to M1 to M7.

14.5 Data paths
---------------

A fill beat enters the skid buffer from the east edge and reaches its
lane's write buffer in the lane channel through two register stages, as
in release 1.0, so the long hop from the skid buffer to the write
buffers is one register-to-register cycle. The write data pins lie 40
to 76 um from the band on both rows, so each of the 267 head bits
reaches both rows: about 330 um from the fill pins to lane 0's write
buffer, against about 320 um in release 1.4, which met it with
+282.7 ps. Vectors enter by the skid buffer at the vector pins and the
FIFO beside the vector SRAM; the scheduler and the offset unit around
it reach the lanes' read paths (about 240 um). The result buffer and
the classifier sit near the result pins, and res_ready reaches the
output buffer's pop from the east edge through its buffer tree.

14.6 Power grid and clock
-------------------------

The grid is release 1.0's: M1 and M2 rails, M5 to M9 straps, M5
crossing the SRAMs' M4 supply pins in every orientation, and the M9
straps as the block's supply pins, judged at the same 3% drop. The
clock enters on the west edge in the middle band, where the tree's root
stands. The SRAM clock pins hang on the ungated tree as in release 1.4,
each lane fed from the free-clock buffer that gives the earliest edge
at its pins, with repeaters up the lane channel. In the derivative the
landing entry of the fill skid buffer, whose port paths need the most
hold buffers, is clocked earlier by one size of its clock gate, bounded
so that it clocks at most 13 ps ahead of the older entry at FF
(``make east-skid-arrivals``), and the move is judged on the whole
skid-buffer class at FF with its hold buffers counted as one class
(``make east-skid-class``).

14.7 Targets
------------

Set in the sign-off configuration ``kalonji_occ-east`` before the
first layout run:

===========================  ============  ==============================
Figure                       Target        Reason
===========================  ============  ==============================
Setup at SS                  >= +25 ps     As for release 1.4
Hold at FF                   >= +5 ps      As for release 1.4
Standard-cell power          <= 12.4 mW    As for release 1.4, at the
                                           same workload power test
Cell area, spares included   <= 5,962 um2  As for release 1.4
Hold buffers                 <= 2,200      As for release 1.4
Spare cells                  288, free     As for release 1.4
===========================  ============  ==============================

Every own check of release 1.4 runs on the derivative, adapted to its
outline where it must be.

14.8 Flow settings
------------------

The first layout on this floorplan (run H1a) met setup, hold and area
and missed power by 0.21 mW, since the turned outline lengthens the
wires: 281.5 mm routed against release 1.4's 259.4 mm. The derivative's
flow therefore differs from release 1.4's in three settings, each
chosen in run record H1 on the cause that its reports named:
placement at a target density of 0.90 where the logic gathers (the
band stays under its bound), leaf clusters of up to 32 registers within
80 um so that the denser placement keeps a tree of release 1.4's size,
and a Vt recovery after the route stage's repair that takes SLVT cells
back to LVT where every path through them keeps 40 ps.

15 Release 1.7: one SRAM a window
=================================

Release 1.7 is release 1.4's function at 1.06 GHz (943 ps) on release
1.4's outline and release 1.0's pins, a drop-in for the first chip's
slot, with each frame window in one fakeram7_256x256 instead of two
fakeram_256x128. It has five macros: four window SRAMs and the vector
SRAM. The limits are locked in ``signoff/kalonji_occ_m256.limits.toml``
and the sign-off configuration is ``kalonji_occ-m256``. The sources are
release 1.4's patched sources with the files of ``m256/`` laid over
them (``make m256-src``), so releases 1.0 to 1.6 build as before. The
interface of the derivative is section 8 of the Kalonji-OCC interface
and run record J1 holds the measurements.

15.1 Macro and word map
-----------------------

The 256x256 SRAM is 33.250 x 84.000 um with its 525 pins on the west
edge on M4 at a pitch of 0.144 um: read data in the lower 36.8 um,
write data from 39.7 to 76.5 um, and the address, enables and clock in
the top 4.6 um. It has no write mask, and its timing and clock-pin
energy are those of the 256x128 SRAM. Word {y, a} holds window columns
32a to 32a + 31 of row y, release 1.4's bank-0 word in the low half and
its bank-1 word in the high half, so a fill beat is one word written
whole.

15.2 Read path
--------------

A row at x0 needs bytes s = x0[4:0] to s + 10 of a 32-byte value. When
s is 21 or less they lie in one word. Otherwise the row straddles words
w0 and w0 + 1, and bytes 22 to 31 of w0 are needed with bytes 0 to 9
of w0 + 1 at most. The lane reads w0 first and w0 + 1 (the main word)
in the next cycle. Release 1.4's 32-byte read register is split into
bytes 0 to 21 and bytes 22 to 31, each behind its own clock gate. For a
straddled row bytes 22 to 31 load from the SRAM at the edge that
samples the main read, while the SRAM still drives w0, and keep their
value when bytes 0 to 21 take the main word one edge later. For any
other row all 32 bytes load together. Release 1.4's five-level rotate
then reads the register as before, so the main word keeps release 1.4's
path and the first word needs neither a register nor a byte select of
its own. A separate 10-byte holding register with a select in front of
the shifter, the first form of the RTL, cost 80 registers and 80
multiplexers a lane.

15.3 Slot schedule and write buffers
------------------------------------

Release 1.4 reads every window once in every other cycle for 44 cycles.
With every row straddled a lane would be read in all 44 cycles, so the
derivative spreads the 22 row slots over the whole block: 20 slots of
three cycles and two of two, T = 64 in every block whether rows
straddle or not (interface, section 8.3). The short slots are slots 10
and 21, the last row of each vector, 11 slots apart either way round,
so that the block's final read falls on its last cycle (I + 69) and a
block's slots end where the next block's may start. A lane reads its
first word, if any, in the first cycle of a slot and its main word in
the second. The third cycle is free in every lane.

With every row straddled a lane has 20 free cycles a block: three
apart, and five apart across slots 10 and 11 and across slot 21 and
the next slot 0. Its beats come four cycles apart in the rotation order,
16 a block for a full row sweep. A cycle model of the port, the
two-beat skid buffer, the lane's buffer and its free cycles gives
these rates with every row straddled:

==================================================  ==================
Lane write buffer                                   Beats a cycle
==================================================  ==================
One beat, release 1.4's                             62 / 64 = 0.969
One beat and a staged beat in the write registers   1.000
Two beats and release 1.4's write registers         1.000
==================================================  ==================

A one-beat buffer holds the skid head at each short slot, and the
other lanes' beats wait behind it. The derivative keeps release 1.4's
one-beat buffer and makes the lane's 256-bit write-data register the
second entry, with an 8-bit staged address and a valid flag. A beat
reaching a lane in a cycle without a read is written at once, as in
release 1.4. One that arrives while the lane reads waits in the write
registers, which free at the edge at which the SRAM samples the write.
A second 264-bit buffer entry with its read select, the first form,
cost 264 registers and 256 multiplexers a lane.

15.4 Barriers, configuration and results
----------------------------------------

A block's final read falls at I + 69, after the next block may issue
at I + 64, so a barrier can no longer wait for the reads ahead of it
within one block time. The barrier is split. The packet leaves the FIFO
once every beat up to its mark is written (the lane buffers and the
staging entries empty), and a fence counter, loaded from the slot
counter when the packet passes, holds every lane write until the final
read of the last block issued before it. The block behind the packet
reloads the slot counter at I + 64, before the final read ahead, which
is why the fence has a counter of its own. The block position and
range flag of the offset unit are loaded at I + 63, in the last cycle
before the next block may issue, since a block's result (I + 82) now
comes after the next block's origins (I + 68).

A config packet still waits for the results of the blocks ahead, which
come at I + 82 instead of I + 61, so a config behind a block costs 21
cycles more. With two output entries a result would have to be taken
within 45 edges of the edge at which it enters the buffer (I + 82 to
I + 127), where release 1.4 allows 66. The third entry and its credit
(results buffered plus blocks in flight below three) let a result wait
109 edges without delaying a block (in the bench's pace case a result
taken 151 edges after it entered delayed the next block by 42 cycles).

15.5 Size at synthesis
----------------------

The same synthesis script gives, with the four window SRAMs at the
Liberty area of the eight they replace:

============================  ========  ==========  ==============  ===========
Netlist                       Cells     Registers   Standard cells  Worst slack
                                                    (um2)           (ps)
============================  ========  ==========  ==============  ===========
Release 1.4                   28,365    9,358       4,603.8         -63.5
Release 1.7, first form       30,306    10,867      5,206.4         -54.9
Release 1.7                   28,814    9,499       4,667.1         -88.0
============================  ========  ==========  ==============  ===========

Release 1.7 adds 141 registers to release 1.4: six a lane (slot state,
the staged address and flag, less the second bank address and the row
phase), 107 for the third output entry and 10 in the scheduler. The
worst synthesis path of release 1.7 lies in release 1.4's unchanged
filter logic (``u_hfilter2`` to ``u_vfilter2``), and every path into
changed logic keeps 175 ps or more at synthesis.

15.6 Targets
------------

The targets follow release 1.4's figures plus 1.03 times what synthesis
prices the change at. ``make m256-synth-power`` prices each
synthesized netlist on its own workload run's port activity, with no
wires and ideal clocks:

=================================  ===========  ===========  ==========
Standard cells at synthesis        Release 1.4  Release 1.7  Change
=================================  ===========  ===========  ==========
Registers (mW)                     1.9575       1.9892       +0.0317
Other logic (mW)                   0.4533       0.4518       -0.0015
Clock gates (mW)                   0.2038       0.2058       +0.0020
All (mW)                           2.6146       2.6468       +0.0322
Area (um2)                         4,603.8      4,667.1      +63.3
=================================  ===========  ===========  ==========

Set in the configuration before the first layout run of this RTL:

===========================  ==============  ==================================
Figure                       Target          Derivation
===========================  ==============  ==================================
Standard-cell power          <= 12.243 mW    12.21 + 1.03 x 0.0322 mW, under
                                             the cap of 12.8
Cell area, spares included   <= 5,859.2 um2  5,794 + 1.03 x 63.3 um2, under
                                             the cap of 6,200
Setup at SS                  >= +25 ps       As for release 1.4
Hold at FF                   >= +5 ps        As for release 1.4
Hold buffers                 <= 2,200        As for release 1.4
Spare cells                  288, free       As for release 1.4
===========================  ==============  ==================================

The first form's synthesis would have priced the change at +0.7655 mW
and +602.6 um2, and its targets would have been the caps, 12.8 mW and
6,200 um2, but at release 1.4's growth from synthesis to layout (1.26
in area) its cells would have come to about 6,550 um2.

15.7 Floorplan
--------------

The outline and the pins are release 1.4's, so the abstract keeps
release 1.0's outline and pins: core 211.194 x 150.930 um, die 215.514
x 155.250 um (33,458.5 um2), the stream pins on the south edge on M5.
The four window SRAMs stand upright along the north edge in lane order
from west to east. Each is 616 sites wide (33.264 um), and its 525 pins
face its lane channel, which holds the read register, the SRAM input
and write registers and the shifter of that lane:

=====  ===========  =============  ================================
Lane   Orientation  x (um)         Pins
=====  ===========  =============  ================================
0      MY           13.122         East, into the channel of 0 and 1
1      R0           74.466         West, into the same channel
2      MY           107.716        East, into the channel of 2 and 3
3      R0           169.074        West, into the same channel
=====  ===========  =============  ================================

Lanes 1 and 2 stand back to back, and each pair's two 14.04 um channels
form one 28 um channel, so the row is 4 x 33.264 + 4 x 14.04 =
189.216 um and leaves 10.989 um at each end of the core. The pins lie
0.060 + 0.144k um above the macro's lower edge and the M4 tracks at
0.012 + 0.048k um, so an R0 or MY macro stands on a multiple of
0.048 um: every lower edge is at 69.072 um, and the macro top lies
0.018 um under the core's north edge. The floorplan stage stops unless
every SRAM signal pin lies on an M4 track (``make
m256-flow-fault-snap`` shows it refuse a row half a track off).

A channel now takes 512 data pins from one edge at 0.144 um, where
release 1.4's took 256 from each of two. At the first global route of
the kept layout the 3 um strips along the pin edges carry 24% of their
tracks on M2 to M7 on average, 60% in the fullest, and the tightest
area of the die is 96% of what detailed routing fills easily, with no
part above capacity (``make m256-arrangements``). All four SRAMs in R0,
each channel west of its macro, routed 120% at the tightest with 2.0%
of the die above capacity, most of it on M6 over the SRAM tops (run
record J1, section 2), so the mirrored pairs were kept at release 1.4's
channel width.

The logic band south of the row is 66.9 um tall (2.16 to 69.072 um)
and holds the filters and the SADs under the row, as in release 1.4
(``make m256-placed-picture``). The vector SRAM stands where release 1.4
put it, upright at (115.776, 15.120) um with its pins facing west to
the scheduler. The halos are release 1.4's: 1.08 um, and one site on
the window SRAMs' pin sides. At 55.8% the placed utilization is
release 1.4's (56.0%).

15.8 Power grid, clock and SRAM power
-------------------------------------

The grid is release 1.4's: M1 and M2 rails, M5 to M9 straps, M5
crossing each window SRAM's M4 supply pins, and the M9 straps as the
block's supply pins. For the IR analysis a window SRAM carries its
window's two stated SRAMs, 2 x 3.5 mW, scaled by its worst-case bits
moved a block: release 1.4 moves 2 x 22 x 128 + 16 x 256 = 9,728 bits
a window, the derivative at most 44 x 256 + 16 x 256 = 15,360, so
7.0 x 1.58 = 11.1 mW a window SRAM and 2.0 mW for the vector SRAM,
46.4 mW in all against release 1.4's 30.0 mW. The drop is judged at the
same 3%. The five SRAM clock pins hang on the ungated register tree as
release 1.4's nine do.

16 Release 1.8: gated SRAM clocks
=================================

Release 1.8 is release 1.7 with each of its five SRAM clock pins behind
a clock gate of its own. Function, cycle timing at every port, T, L,
the slot schedule and every result are release 1.7's, and release
1.7's bench runs on it unchanged. It is signed off as
``kalonji_occ-gated`` under release 1.7's limits.

16.1 Gate
---------

The SRAM timing views charge 1.345 pJ on every rise and every fall of
clk, with no condition on ce_in, so a macro whose clock runs in every
cycle draws 2.69 pJ a cycle, 2.85 mW at 943 ps, accessed or not. Each
wrapper (occ_sram_256x256, occ_sram_256x64) therefore puts an
occ_clock_gate in front of the macro's clk, enabled by the register
that drives ce_in: the lane's ``sram_enable`` and the vector FIFO's
``ram_enable``. The gate latches that register while clk is low, and
the macro samples the same register at the next rising edge, so the
macro receives exactly the edges at which ce_in is high. ce_in keeps
release 1.7's form (enable and not scan_en), so the macro's function
does not depend on the gate. No register or pipeline stage is added.

The gate's test enable is scan_en, as for every other clock gate of the
design. In shift every macro clock therefore runs while ce_in is held
low, and in capture each gate follows its scanned enable register, as
ce_in does. Both enable registers are cleared in reset, so no macro
edge falls in reset.

16.2 Predicted saving
---------------------

``make gated-sram-edges`` runs the bench's workload test on the RTL of
releases 1.7 and 1.8 and counts, for each macro, the clock edges that
reach its clock pin and the enable that it samples there. Release 1.7's
run fails the count, since each idle cycle is an edge with ce_in low,
and release 1.8's passes with no such edge and no lost access. The run
lasts 5,811 cycles:

=============  ===========  ===========  =======  ======  ==========
Macro          Edges, 1.7   Edges, 1.8   Removed  Shut    Saving
=============  ===========  ===========  =======  ======  ==========
Lane 0         5,811        3,586        2,225    38.3%   1.092 mW
Lane 1         5,811        3,784        2,027    34.9%   0.995 mW
Lane 2         5,811        3,773        2,038    35.1%   1.000 mW
Lane 3         5,811        3,498        2,313    39.8%   1.135 mW
Vector FIFO    5,811        146          5,665    97.5%   2.781 mW
All                                                       7.004 mW
=============  ===========  ===========  =======  ======  ==========

Each saving is 2.69 pJ times the edges removed, over the run's 5,811
cycles at 943 ps. The count's first form divided by the 5,807 cycles
after every enable was known and gave 7.009 mW, from which the target
of section 16.4 was set. That target is 0.004 mW lower than 7.004 mW
would give, and it stands.

16.3 Clock feed
---------------

The SRAM clock pins are not built by the tree builder. The clock stage
takes each gate, found from its macro's clock pin, off the clock net
before the tree is built, so the gated net from the gate to the pin
stays whole. After the tree the stage feeds each macro as in release
1.7 (an early free-clock buffer and repeaters every 40 um at most),
and the feed ends in the gate, which drives a BUFx12f beside the pin
(feed, gate, driver, pin). The gate never drives the 25 fF pin itself,
which would give about 290 ps of slew at SS. The stage stops unless
every macro's clock pin is driven by a BUFx12f whose input is its own
gate.

The gate adds about 15 to 20 ps at FF ahead of the driver, and every
SRAM input has 50 ps of hold. In release 1.7's clock stage the worst
SRAM-input hold slack at FF was +23.7 ps (lane 2) and +24.9 ps (lane
3), with the macro clock at 138.9 and 141.3 ps and the launching
registers at 159.9 and 164.2 ps, and +35.6 to +68.2 ps for the other
three macros. A later macro edge of 20 ps would leave lanes 2 and 3
under the 10 ps that release 1.7 kept, so the feed must win the gate's
delay back, either one level higher in the tree or with fewer
repeaters. The clock stage reports the SRAM-input hold class and the
setup at SS before any hold repair; routing goes on only with no SRAM
input under 10 ps and setup at or above +25 ps.

16.4 Targets
------------

Set in the configuration before the first layout run:

===========================  ==============  ======================================
Figure                       Target          Derivation
===========================  ==============  ======================================
Total power at the workload  <= 67.408 mW    Release 1.7's 73.716 mW (run J1a)
                                             less 0.9 x 7.009 mW (first count)
Standard-cell power          <= 12.243 mW    Release 1.7's target
Cell area, spares included   <= 5,859.2 um2  Release 1.7's target
Setup at SS                  >= +25 ps       As for release 1.7
Hold at FF                   >= +5 ps        As for release 1.7
Hold buffers                 <= 2,200        As for release 1.7
Spare cells                  288, free       As for release 1.7
===========================  ==============  ======================================

The IR drop is judged as in release 1.7, with the stated SRAM power
unchanged. Synthesis gives 28,963 cells and 9,499 registers against
release 1.7's 28,814 and 9,499: the five gates, and a mapping of the
logic that moved by 144 cells and 12.9 um2.

16.5 Layout
-----------

Run K1y is the release layout (Kalonji-OCC runs, run K1). It differs
from this plan in three points.

The clock stage trims the gated feeds. A feed whose SRAM inputs keep
under 12 ps of hold at FF loses a repeater as long as every pin of the
feed keeps its SS slew within 55 ps, against the 60 ps limit. Lane 1
then has three repeaters instead of four, lanes 2 and 3 two instead of
three.

The bar of section 16.3 is still missed, and routing went on. The
clock stage of run K1f, which K1y keeps, leaves lane 3 at +1.3 ps of
SRAM-input hold with 250 inputs under 10 ps and lane 2 at +8.0 ps with
23, and its setup at SS is +20.0 ps, under the +25 ps asked, as release
1.7's +19.3 ps was. The shortfall lies in the register tree rather than
at the macro edge. The macro edges of lanes 2 and 3 arrive within about
1 ps of release 1.7's, but this layout's tree clocks the launching
registers of their worst inputs 6.0 and 15.5 ps earlier. A feed one
level higher or stronger repeaters only made the macro edges later, and
a delay buffer on the write-register branches of lanes 2 and 3 left
lane 3 under 10 ps. The route stage's repairs place 236 hold buffers on
SRAM inputs in run K1y.

The route stage moves the logic with slack to RVT, by the rule it
already applies to registers. Its power recovery, which release 1.7
kept, is taken back whole on release 1.8's database, and its
acceptance proved fragile on release 1.7's database too. After the
recovery, every LVT or SLVT logic cell whose output keeps twice the
recovery's 20 ps margin becomes its RVT twin, most slack first, each
judged again just before its swap. XOR and XNOR cells stay LVT, because
their RVT views lack arcs at FF. In run K1y 17,294 cells became RVT.

Run K1y meets every target of section 16.4:

===========================  ==============  ======================
Figure                       Target          Run K1y
===========================  ==============  ======================
Total power at the workload  <= 67.408 mW    66.712 mW
Standard-cell power          <= 12.243 mW    12.218 mW
Cell area, spares included   <= 5,859.2 um2  5,857.5 um2
Setup at SS                  >= +25 ps       +39.7 ps
Hold at FF                   >= +5 ps        +9.5 ps
Hold buffers                 <= 2,200        1,116 (236 on SRAM
                                             inputs)
Spare cells                  288, free       288, free
===========================  ==============  ======================

The static IR drop is 0.66% (4.62 mV).

17 Release 1.9: gated SRAM clocks on the first chip's release
=============================================================

Release 1.9 is release 1.4, the first chip's release at 943 ps, with
each of its nine SRAM clock pins behind a clock gate of its own.
Function, cycle timing at every port, T, L and every result are
release 1.4's, and release 1.4's bench runs on it unchanged. It is
signed off as ``kalonji_occ-dg-gated`` under release 1.4's limits, on
release 1.4's floorplan, pins, grid, spare grid and flow variant.
Release 1.5, the first chip's 1.25 GHz grade, keeps its SRAM clocks
ungated.

17.1 Gate
---------

As in release 1.8 (section 16.1): the wrappers occ_sram_256x128 and
occ_sram_256x64 of release 1.4's tree put an occ_clock_gate in front of
the macro's clk, enabled by the register that drives ce_in. For the
window banks this is the lane's ``sram_enable``, which both banks of a
lane share, since every fill beat writes both banks at one address and
every row read takes both; for the vector SRAM it is the FIFO's
``ram_enable``. The test enable is scan_en, ce_in keeps release 1.4's
form, and no register or pipeline stage is added. The overlay holds the
two wrappers and its design description only; release 1.4's sources
are copied and not changed (``make dg-gated-src``).

Synthesis gives 28,424 standard cells and 9,358 registers against
release 1.4's 28,356 and 9,358: the nine gates, and a mapping of the
logic that moved by 59 cells and 7.6 um2.

17.2 Predicted saving
---------------------

``make dg-gated-sram-edges`` runs the edge count of section 16.2 on the
nine macros, with release 1.4's bench and workload test, on the RTL of
releases 1.4 and 1.9. Release 1.4's run fails the count, since each
idle cycle is an edge with ce_in low; release 1.9's passes with no such
edge and no lost access. The run lasts 5,786 cycles after every enable
is known (5,790 with the first four):

=================  ===========  ===========  =======  ======  ==========
Macro              Edges, 1.4   Edges, 1.9   Removed  Shut    Saving
=================  ===========  ===========  =======  ======  ==========
Each window bank   5,790        2,992        2,798    48.3%   1.379 mW
(eight alike)
Vector FIFO        5,790        146          5,644    97.5%   2.781 mW
All nine                                                      13.809 mW
=================  ===========  ===========  =======  ======  ==========

Each saving is 2.69 pJ times the edges removed, over the run's 5,790
cycles at 943 ps. All four lanes see the same access pattern in this
workload. A window bank is clocked in 2,992 of the cycles, which is
more idle time than the estimate of the architecture plan's section on
this release (about 26 idle cycles in 64 and 11.5 mW in all).

17.3 Clock feed
---------------

Release 1.4 lays out with release 1.2's flow variant, whose clock stage
feeds each lane's pair of banks, and the vector SRAM, from the earliest
free-clock buffer through repeaters every 40 um at most to a BUFx12f
beside each clock pin. There is no earlier tap to take, so the gate
takes the driver's place instead of adding a stage. Each gate, found
from its macro's clock pin, comes off the clock net before the tree is
built, so the gated net from the gate to the pin stays whole. After the
tree the gate is sized to ICGx8DC_ASAP7_75t_L and placed where the
BUFx12f stood, beside the pin on the channel side, with its clock pin
on the end of the lane's feed (feed, gate, pin). No BUFx12f is added.
At FF the ICGx8DC on the pin is about 18 ps against the BUFx12f's
17.5 ps; its clock pin (5.7 fF) loads the last span more than the
BUFx12f did, so the stage reports that span's slew again at the gate's
clock pin, and the pin's own slew at SS, against 55 ps.

Release 1.8's repeater rule (section 16.5) is the second step: a feed
whose SRAM inputs keep under 12 ps of hold at FF loses a repeater while
every pin of the feed keeps its SS slew within 55 ps. The stage stops
unless every SRAM clock pin hangs on its own gate, alone on the gated
net, with the gate's clock pin on the end of its lane's feed.

The SRAM inputs are judged by their margin at FF, not by the macro
edge: for each macro the worst hold slack, the inputs under 10 ps, the
macro edge and its launching registers' arrival. Release 1.4 is laid
out again in a scratch folder with its database saved before hold
repair (``make dg-gated-reference``), its final DEF equal to release
1.4's, and both it and release 1.9 are reported by one script at the
clock stage (which repairs no hold in this flow variant) and at global
route before repair. SRAM-class hold buffers may grow only while all
hold buffers stay within 2,200 and the cell area within 5,962 um2,
judged at global route before detailed routing.

17.4 Targets
------------

Set in the configuration before the first layout run:

===========================  ==============  ======================================
Figure                       Target          Derivation
===========================  ==============  ======================================
Total power at the workload  <= 56.843 mW    Release 1.4's 69.272 mW (run F8)
                                             less 0.9 x 13.809 mW, rounded down
Standard-cell power          <= 12.4 mW      Release 1.4's target
Cell area, spares included   <= 5,962 um2    Release 1.4's target
Setup at SS                  >= +25 ps       As for release 1.4
Hold at FF                   >= +5 ps        As for release 1.4
Hold buffers                 <= 2,200        As for release 1.4
Spare cells                  288, free       As for release 1.4
===========================  ==============  ======================================

The power run is release 1.4's workload test. The IR drop is judged as
in release 1.4, with the stated SRAM power unchanged. Every own check
of release 1.4 applies, with the clock slew at every pin at each
corner and mode counting the nine gates that drive the SRAM clock pins.

17.5 Layout
-----------

Run M1b is the release layout (Kalonji-OCC runs, run M1). It follows
sections 17.3 and 17.4 with one addition. The route stage's power
recovery, which moves about 3,500 cells to RVT on release 1.4's
database, changed no cell on release 1.9's (run M1a, 12.438 mW of
standard-cell power), so release 1.8's logic Vt rule stands in for it
(section 16.5): after the recovery, every LVT or SLVT logic cell whose
output keeps 40 ps becomes its RVT twin, most slack first. In run M1b
17,417 cells became RVT.

Before any hold repair, release 1.9's SRAM inputs keep more margin than
release 1.4's at both stages (run M1, section 5): at the clock stage
201 inputs under 10 ps and a worst of -2.5 ps against 301 and -8.3 ps,
at global route 212 and -4.3 ps against 246 and -3.1 ps. Lane 3, the
east end of the SRAM row and the longest feed, is the only lane under
10 ps in either release. 217 hold buffers stand on SRAM inputs at
sign-off against release 1.4's 335.

Run M1b meets every target of section 17.4:

===========================  ==============  ======================
Figure                       Target          Run M1b
===========================  ==============  ======================
Total power at the workload  <= 56.843 mW    55.413 mW
Standard-cell power          <= 12.4 mW      12.220 mW
Cell area, spares included   <= 5,962 um2    5,849.0 um2
Setup at SS                  >= +25 ps       +36.4 ps
Hold at FF                   >= +5 ps        +9.0 ps
Hold buffers                 <= 2,200        2,071 (217 on SRAM
                                             inputs)
Spare cells                  288, free       288, free
===========================  ==============  ======================

The SRAM power falls from 57.064 to 43.193 mW, 13.871 mW against the
13.809 mW predicted. The static IR drop is 0.98% (6.87 mV).
