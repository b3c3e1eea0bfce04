.. ==================================================================
.. d1-data-hold.rst   Run record D1, release 1.4: data held still at
..                    the clock gates
.. ==================================================================

==============================================================
Run record D1: release 1.4, data held still at the clock gates
==============================================================

Release 1.4 is release 1.3's function with the RTL of the fill input's
skid buffer changed so that the data in front of its clock gates moves
less, laid out anew with release 1.2's flow variant (Kalonji-OCC plan,
section 12). Its targets stand in ``signoff/kalonji_occ_dg.toml``
(name ``kalonji_occ-dg``) and were set before the first layout run:
standard-cell power at most 12.4 mW with release 1.2's power test,
cell area at most 5,962 um2, setup at SS at least +25 ps and hold at
FF at least +5 ps. The layout of release 1.4 whose figures are given
below is that of run F8 (``make signoff`` on a clean checkout of commit
6ac0a82, its own record), and the release 1.2 figures that it is set
against come from the same run. The reports named are
``make dg-toggles``, ``make power-breakdown``, ``make dg-cones``,
``make dg-paths`` and the hold-buffer report, each on run F8's build.

1 Result
========

==========================  ============  ============  ============  ====
Figure                      Target        Release 1.2   Release 1.4   Met
==========================  ============  ============  ============  ====
Standard-cell power         <= 12.4 mW    12.740 mW     12.208 mW     yes
Cell area, spares included  <= 5,962 um2  5,732.6 um2   5,794.1 um2   yes
Setup at SS                 >= +25 ps     +38.0 ps      +36.7 ps      yes
Hold at FF                  >= +5 ps      +5.27 ps      +6.70 ps      yes
Hold buffers                <= 2,200      1,771         1,673         yes
==========================  ============  ============  ============  ====

The sign-off command gave SIGNOFF PASS for ``kalonji_occ-dg`` in run
F8, with 30 checks passed. The total power at the workload is 69.27 mW,
of which 57.06 mW is the SRAMs'.

2 Transitions by register group
===============================

D transitions and clock pulses are per clock cycle at the workload,
summed over the group, from the sign-off runs' activity (``make
dg-toggles``); flop power is the group's flip-flops alone.

=====================================  =======  ======  ======  ======  ======  ======
Group                                  Release  Regs    D       Q       Clock   Flops
                                                                                (mW)
=====================================  =======  ======  ======  ======  ======  ======
Skid entries ``g_skid[0]``, ``[1]``    1.2      534     249.3   128.3   259.7   0.627
Landing entry ``land``                 1.4      267     124.7   124.6   259.7   0.639
Older entry ``older``                  1.4      267     0.0     0.0     0.0     0.000
Skid read pointer and 31 copies        1.2      32      31.1    31.1    32.0    0.178
Older entry's valid bit and 31 copies  1.4      32      0.0     0.0     32.0    0.041
Lane write buffers, data               1.2      1,024   483.1   125.6   249.0   0.821
Lane write buffers, data               1.4      1,024   483.0   125.6   249.0   0.802
Read pairs (four lanes)                1.2      1,024   393.5   104.3   280.1   0.705
Read pairs (four lanes)                1.4      1,024   393.5   104.3   280.1   0.703
All flip-flops                         1.2      9,721   1821.4  966.9   2873.5  6.272
All flip-flops                         1.4      9,741   1662.8  929.4   2878.3  6.141
=====================================  =======  ======  ======  ======  ======  ======

The D transitions of all flip-flops fell by 158.6 a cycle (8.7%). The
skid buffer's fell from 249.3 to 124.7: a beat from the port now moves
the input of the landing entry alone, where it moved both entries'
inputs before. The older entry loads only when a beat arrives before
the landing entry's beat is dispatched, which the workload test never
does, so its input stays at zero and its gate stays shut through the
whole test. The read pointer and its 31 copies toggled on every beat;
the older entry's valid bit, which replaces it as the head's select,
does not move at the workload. The lane write buffers and the read
pairs are unchanged, with the D/Q ratio of 3.8 that the plan gave them,
since neither got a hold (section 5).

The cells that the hold adds are 267 two-input NOR gates, one in front
of each bit of the older entry, which take the landing entry's inverted
output and the inverted load enable (the flip-flops have only an
inverted output); synthesis gave 28,356 cells against 28,082 for
release 1.3's RTL. The skid buffer keeps its two clock gates.

3 Power by group
================

From the sign-off power table (``make power-breakdown``), in mW at the
workload:

==================  =======  =======  =======  =======  =======
Group               Cells    Power    Cells    Power    Change
                    1.2      1.2      1.4      1.4
==================  =======  =======  =======  =======  =======
Flip-flops          9,689    6.230    9,709    6.099    -0.131
Clock tree, gates   677      2.991    651      2.832    -0.159
Other logic         20,136   3.094    20,531   2.943    -0.151
Hold buffers        1,771    0.382    1,673    0.292    -0.090
Spare cells         320      0.043    320      0.043    0.000
Standard cells      32,593   12.740   32,884   12.208   -0.532
==================  =======  =======  =======  =======  =======

The logic in front of the skid entries, read as the combinational
cells in the fan-in of their D pins back to the port or the first
register (``make dg-cones``), drew 0.567 mW in 830 cells on release 1.2
and 0.329 mW in 844 cells on release 1.4, of which 269 are the NOR
gates. Each ``fill_data`` bit now drives one entry instead of two, so
its port buffer and hold buffers see half the load. The logic in front
of the lane write buffers, the head's multiplexers, drew 0.991 mW
against 0.980 mW.

The clock tree drew 0.159 mW less with 26 fewer cells. Release 1.4's
layout is a new placement and clock tree, and that difference was not
traced to one cause: the skid buffer's clock gates and their loads are
the same in number. The rest of the other logic (0.151 mW less in all,
0.238 mW of it in the skid's input cones) is spread over the block.

4 Gather paths and the hold at the port
=======================================

Worst slack in ps of the paths from the ``fill_data`` port through the
skid buffer into the lane write buffers and their gates' enables, on
the sign-off parasitics of run F8 (``make dg-paths``):

==============================  ========  ========  ========  ========
Path                            1.2 SS    1.2 FF    1.4 SS    1.4 FF
                                setup     hold      setup     hold
==============================  ========  ========  ========  ========
``fill_data`` into the skid     +88.5     +5.27     +148.8    +8.05
entries (1.4: landing entry)
``fill_data[183]`` input        +286.2    +5.27     +246.0    +16.50
Landing to older entry          -         -         +221.4    +18.81
Skid entries into lane          +350.4    +17.56    +282.7    +31.55
buffers (1.4: landing entry)
Older entry into lane buffers   -         -         +310.6    +21.74
Lane buffers, any D             +209.4    +17.56    +214.7    +21.74
Skid gate enables               +71.5     +128.58   +118.2    +110.21
Lane gate enables               +162.4    +150.71   +186.7    +150.09
Block, worst                    +38.0     +5.27     +36.7     +6.70
==============================  ========  ========  ========  ========

The holds sit on paths with 221 ps of setup slack or more at SS: the
NOR gate in front of the older entry is on the landing-to-older path
(+221.4 ps), and its enable is the gate's own, which arrives with the
skid gate enables (+118.2 ps). The head's select is now the older
entry's valid bit; the worst lane-buffer input path starts at one of
its copies (+214.7 ps).

Release 1.2's and 1.3's worst hold at FF was the input port
``fill_data[183]`` into skid entry 0, +5.27 ps. In release 1.4 that
port reaches the landing entry alone with +16.50 ps, and the worst
``fill_data`` hold is +8.05 ps (bit 44). The block's worst hold moved to
a scan input, ``scan_in[10]`` into ``u_hfilter0.first_row[2]`` (SI),
at +6.70 ps. The hold buffers of the port class fell from 760 (serving
627 endpoints, least slack +10.8 ps) to 554 (serving 397 endpoints,
least slack +8.4 ps), by the project's hold-buffer report.

5 Attempts
==========

Each attempt was a full layout of the patched RTL through the
sign-off command; D1b to D1d ran on the RTL that release 1.4 keeps.

=====  ==================================  =======  =======  ======  =====  ===============================
Run    RTL and flow                        Power    Area     Setup   Hold   Verdict
                                           (mW)     (um2)    (ps)    (ps)
=====  ==================================  =======  =======  ======  =====  ===============================
D1a    Skid buffer as landing and older    12.73    5,918.4  +38.4   +11.1  Not kept: power goal missed
       entries, and the lane write
       buffers held by feeding back their
       own output (commit 10b3c06)
D1b    Skid buffer alone, flow of commit   n/a      n/a      n/a     n/a    Failed: proof, gate simulation
       10b3c06 (RTL uncommitted)                                            and power, from a scan
                                                                            re-stitch fault
D1c    Skid buffer alone, re-stitch fixed  12.208   5,793.8  +36.6   +6.8   Failed: electrical, slew at 4
       (commit ef3d2ac, RTL uncommitted)                                    clock gates' SE pins
D1d    D1c with the skid entries and lane  12.408   n/a      n/a     +4.6   Not kept: hold below target,
       buffers in a region beside the                                       17 slew violations
       ``fill_data`` pins (uncommitted)
F8     D1c with the scan_en drivers into   12.208   5,794.1  +36.7   +6.70  SIGNOFF PASS
       the clock gates at x4 (commit
       6ac0a82)
=====  ==================================  =======  =======  ======  =====  ===============================

D1a. The lane write buffers took their own output back through an AO32
with the head, so that their D input held while their gate was shut.
Their D transitions fell from 483 to 126 a cycle and their flip-flops
drew 0.26 mW less (all flip-flops 0.41 mW less, with the skid buffer's
change), but the other logic drew 0.50 mW more: the select
trees that a hold needs drew 0.33 mW, since each buffer loads on every
fourth beat and its select changes about every other cycle over 264
bits, and 1,046 inverters were needed to bring the registers' inverted
outputs back to true polarity. The block drew 12.73 mW, against 12.74
mW for release 1.2, and took 124.6 um2 more than D1c. The hold was taken
out of the lane buffers; a hold of the read pairs, with the same select
rate, was synthesized alone and took 141 um2 more, and was not laid
out.

D1b. The first layout of the RTL that release 1.4 keeps failed its
proof, its gate simulation and its power test on the same cause: the
scan re-stitch after the clock tree (``flow/lp_clock.tcl``) moved the
whole repeater path from a chain's old last register to its new one,
and placement repair had shared one such repeater between the
``scan_out`` port and functional loads, so an SRAM write-data input of
lane 3 (``wd_in[32]`` of ``u_lane3.u_sram_odd``) moved to another
register. Since commit ef3d2ac a repeater moves with the port only while
it drives nothing else, and otherwise only the branch to the port is
reconnected; release 1.2's clock-tree stage gives a database equal byte
for byte to the one before the change.

D1c. Every figure met its target, but the electrical check failed on
the slew at four clock gates' SE pins, 324.2 ps against the 320 ps
limit, behind an INVx1 that drove nine of them. The nets from the
scan_en tree into the gates' test pins are constant in mode func, so
no repair looked at them. The route stage now resizes the drivers of
those nets to x4 after the recovery (``SCAN_EN_DRIVERS``, set by
``flow/dg.mk`` for release 1.4 only; 9 drivers resized), which gave
the layout of run F8.

D1d. The skid entries and the lane write buffers were placed in a
region beside the ``fill_data`` pins (x from 5 to 112 um, y from 2 to
62 um), so that the head's wires to the lanes would be short. A first
region reaching x = 135 um moved the vector FIFO's SRAM clock driver
by 7.2 um, and the run was stopped at the clock tree. With the smaller
region, wire length rose from 259,440 to 295,440 um, the head's wires
to the four buffers drew more, not less, power, and the block drew
12.408 mW with hold at +4.6 ps and 17 slew violations. The region was
taken out.

Fewer and larger clock leaf clusters were not tried: the leaves already
stand at 46.5 ps of the 48 ps slew that the tree builder aims at.

6 What stays open
=================

* The lane write buffers and the read pairs still take moving data
  while their gates are shut: 876.5 D transitions a cycle, 53% of the
  block's. A hold there costs more in select logic than it saves at
  this workload (D1a).
* Release 1.4's RTL was not proved equal to release 1.3's: the proof
  (``make dg-equiv-rtl``) ended INCONCLUSIVE (exit 2) after 568 s, as
  no relation between the skid registers of the two designs was found,
  and again after 566 s with registers that no reset sets chosen after
  the reset. Each release's bench on the other's netlist stands in
  (Kalonji-OCC verification, section 11.2).
* The hold at FF has 1.70 ps over its +5 ps target, on a scan input.
