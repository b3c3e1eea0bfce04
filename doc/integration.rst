.. ==================================================================
.. integration.rst   Hand-off views and integration notes
.. ==================================================================

================================
Kalonji-OCC integration notes
================================

Kalonji-OCC is delivered as one ASAP7 hard macro of 215.514 x 155.250
um, with every stream pin on its south edge facing the frame cache and
the interpolator. This datasheet gives the views that the build writes
and what the top level needs beyond them. The ports and their behaviour
are given in the interface document (Kalonji-OCC interface). Every
figure below comes from run F2 unless another run is named, and the
figures that involve SRAM timing are estimates (section 9).

1 Views
=======

``make views`` writes the views below from the final database, and
``make signoff`` builds them before it runs the sign-off command. None
of them is committed, because each is rebuilt from the committed
sources.

======================================  ===============================================
File                                    Content
======================================  ===============================================
final/final.gds                         Layout, with the nine SRAMs referenced as
                                        cells of the platform (fakeram_256x128,
                                        fakeram_256x64)
views/kalonji_occ.lef                   Abstract, die size, pins, M9 supply pins,
                                        obstructions on every layer
views/kalonji_occ_ss.lib                Timing model at SS, 0.63 V, 100 C (setup)
views/kalonji_occ_ff.lib                Timing model at FF, 0.77 V, 0 C (hold)
views/kalonji_occ_tt.lib                Timing model at TT, 0.70 V, 25 C
final/final.v                           Netlist without fill and taps
views/kalonji_occ_{ss,tt,ff}.spef       Extracted parasitics for each corner
views/kalonji_occ_func.sdc              Constraints of mode ``func`` as applied to the
                                        final layout, clock propagated
views/kalonji_occ_shift.sdc             Constraints of mode ``shift`` as applied
constraints/func.sdc, shift.sdc         Constraints by mode, as written
======================================  ===============================================

Each timing model is written in a session of its own with only its
corner's libraries loaded, from the functional constraints without
their driving cell. The own check ``check-views`` holds the views to
the layout and to the block's own timing (section 8).

2 Pins
======

The stream pins stand on the south edge on M5, 0.48 um apart but for
the first two, bus bits LSB first from west to east. The clock, reset and scan inputs
stand on the west edge and the scan outputs on the east edge, on M4 at
a pitch of 1.92 um. The table below gives each interface with the
centre of its first and last pin, measured from the die's south-west
corner.

=========  ==========  =====  ========================  ===========  ===========
Interface  Edge        Layer  Order                     First pin    Last pin
=========  ==========  =====  ========================  ===========  ===========
Fill       south       M5     fill_valid, fill_ready,   x = 3.180    x = 130.572
                              fill_last, fill_frame,
                              fill_addr, fill_data
                              (269 pins)
Vectors    south       M5     vec_valid, vec_ready,     x = 131.052  x = 161.964
                              vec_data (66 pins)
Results    south       M5     res_valid, res_ready,     x = 162.444  x = 212.364
                              res_data (106 pins)
Control    west        M4     clk, rst_n, scan_en       y = 52.908   y = 49.068
Scan in    west        M4     scan_in[0] to [15]        y = 47.148   y = 18.348
Scan out   east        M4     scan_out[0] to [15]       y = 50.028   y = 21.228
Supplies   over block  M9     VSS and VDD straps        VSS at       VDD at
                              alternating, 1.6 um       x = 5.16     x = 203.16
                              wide, 6 um apart
=========  ==========  =====  ========================  ===========  ===========

3 Clock
=======

The block has one clock pin, ``clk``, and one tree inside it, which
also clocks the nine SRAMs. The top level sees the tree's insertion
delay in the timing models. The figures below were measured with the
locked port driver (BUFx4_ASAP7_75t_R) on ``clk``.

===============================  =========  =========
Figure                           SS         FF
===============================  =========  =========
Mean insertion delay, registers  240.8 ps   145.5 ps
Slew at the clock root           19.2 ps    9.9 ps
Worst slew at any clock pin      47.3 ps    42.2 ps
===============================  =========  =========

The clock skew at the registers is 37.7 ps, as the sign-off command
measures it. The clock root is the ``clk`` pin and the first tree
buffer behind it, and the slews are those of the own clock slew check
on the sign-off parasitics.

The port budgets of the block count from the clock at its registers.
A top level that clocks its neighbours' registers as late after the
``clk`` pin as the block's reference registers (section 8) sees the
budgets as the block was signed off.

4 Reset
=======

``rst_n`` is asynchronous and is synchronized inside. It must be low at
three consecutive rising edges at least. The top level must bound its
path to the pin by the block's own budget of 471.5 ps from the clock
edge, because the timing models time ``rst_n`` only as a maximum delay.
A reset of the block alone, while its neighbours run, acts at the
ports as listed below (R is the first edge at which ``rst_n`` is
sampled low, F the first at which it is sampled high again).

==============  ================================================================
Port            During and after a reset of the block alone
==============  ================================================================
fill_ready      Low after R + 2, high again after F + 2
vec_ready       Low after R + 2, high again after F + 2
res_valid       Low after R + 2, until a block issued after F + 3 completes
res_data        Not reset, meaningful only while ``res_valid`` is high
fill_*, vec_*   Not sampled from R + 3 to F + 2; the first transfer can
                complete at F + 3
res_ready       Not sampled from R + 3 to F + 2
scan_out        Driven by the last flip-flop of each chain, not reset
==============  ================================================================

A transfer that completes at R + 2 or earlier counts as made. The SRAM
contents are kept through reset, while the configuration registers and
the barrier counts return to their reset values, so the frame cache
must restart its barrier numbering.

5 Scan
======

``scan_en`` high selects shift mode, in which the 16 chains run from
``scan_in`` to ``scan_out`` at up to 100 MHz (shift mode, 10 ns).
``scan_en`` must be low in functional mode, and it also holds the SRAMs
disabled. The scan flip-flops have only an inverted output, so each
chain inverts the data at every flip-flop, and the data out of a chain
is inverted when its count of inversions is odd. The chains are listed
below, as traced from the routed layout by ``check-scan``.

After scan, functional operation starts with a reset of at least the
minimum length with ``scan_en`` low. The reset clears every control
register and empties the vector FIFO, but the window contents are
undefined, since capture cycles can write the SRAMs from scanned-in
registers, so the frame cache must refill every word that a block reads.

=====  ===========  ========  =====  ===========  ========
Chain  Flip-flops   Inverted  Chain  Flip-flops   Inverted
=====  ===========  ========  =====  ===========  ========
0      584          no        8      618          no
1      585          yes       9      586          no
2      585          yes       10     591          yes
3      585          yes       11     613          yes
4      598          no        12     601          yes
5      687          yes       13     615          yes
6      651          yes       14     586          no
7      620          no        15     599          yes
=====  ===========  ========  =====  ===========  ========

The chains hold 9,704 flip-flops, the 9,359 registers of the RTL and
345 copies that the placement stage makes to hold the fanout limit.
Chain N runs from ``scan_in[N]`` to ``scan_out[N]``.

6 Power
=======

The supply pins are the M9 straps of VDD and VSS, which run north to
south over the whole block. M9 is the kit's top layer, so the top level
joins them with its own M9 straps laid over them on the same pitch, or
feeds them from its bumps. The figures below are at the workload's
activity (one block every 64 cycles) at 0.70 V.

===============================  ===================  ==========================
Figure                           Value                Note
===============================  ===================  ==========================
Power                            70.6 mW              57.1 mW of it in the SRAMs
Static IR drop inside the block  7.8 mV (1.12%)       against 3% of the supply
Share of the 3% limit used       37%                  the top level's grid may
                                                      drop 1.88% (13.2 mV) more
===============================  ===================  ==========================

The 70.6 mW hold three parts: 30.0 mW of SRAM power that the
specification states for the analysis (3.5 mW for each window SRAM and
2.0 mW for the vector SRAM), 27.1 mW that the SRAMs' timing view charges
to their clock pins at every edge, and 13.5 mW of standard cells at the
workload. The static IR analysis draws the whole 70.6 mW.

The SRAM power is an estimate, made by the sign-off command from the
SRAMs' Liberty views and the locked figures of 3.5 mW for each window
SRAM and 2 mW for the vector SRAM.

7 Keep-out
==========

The abstract obstructs every layer from M1 to M9 over the whole die,
apart from the pins, so the top level routes around the block and
reaches the supply straps only on M9 itself (section 6). The block's cells keep
2.16 um (eight rows) from the die edge on every side. The top level
must leave a placement keep-out of the same 2.16 um around the die, so
that its cells and taps do not crowd the pins' access and the rows on
both sides end with their own boundary cells. On the south edge, the
441 stream pins fill the M5 tracks from x = 3.18 to 212.36 um, so the
wiring to them must leave southward on M5 within that keep-out.

8 Agreement of the models with the block
========================================

``make check-views`` holds the abstract to the die and the floorplan's
pin rules, and each model to the RTL's ports, with ``clk`` as its clock
pin, setup and hold arcs on every synchronous input and a
clock-to-output arc on every output. The clock-to-output delay of every
output must also fall from SS to TT to FF, so that a fast model which
carries slow timing fails.

The block is then timed as a model inside a small top level with the
neighbours' budgets (fill 470 ps, vectors 425 ps, results 380 ps), the
locked driver BUFx4_ASAP7_75t_R on every input and 4 fF on every
output. Its setup at SS and hold at FF, as the worst slack of each port
group, are compared with the flat block timed on the sign-off
parasitics. The top level has no registers, so its slacks are shifted
by the arrival of the clock at the block's reference register.

The tolerance is derived from the two differences that remain after
that shift, each measured apart on the layout of run F1. The model's
tables are interpolated over slew and load, and the views are extracted
by the layout tool while sign-off extracts with its own engine. The
derates add nothing, because the setup and hold arcs carry the block's
derates while the clock-to-output arcs carry none, and the top level's
own derate applies to them. The table below gives the largest
difference of a group's worst slack for each source, and of a single
port in brackets.

==============================  ============  ===========
Source                          SS setup      FF hold
==============================  ============  ===========
Model tables                    1.7 (3.5) ps  0.3 (2.9) ps
Extraction                      6.8 (14.6)    1.1 (5.6)
Sum of the group figures        8.5           1.4
Tolerance                       10            5
==============================  ============  ===========

Both tolerances are well below the errors that the check must find. In
a trial, the SS model used as the FF view moved hold at the top level
by 57 to 150 ps, and dropping the top level's derate on the
clock-to-output arcs moved setup at the outputs by 15 to 21 ps. The
results of run F2 are listed below in ps, as the difference of the
shifted top-level slack and the flat one.

=====  ===========  ================  ================
Check  Group        Inputs (ps)       Outputs (ps)
=====  ===========  ================  ================
Setup  fill         +0.3              -3.5
Setup  vectors      -3.1              -3.6
Setup  results      -0.1              -1.7
Setup  scan         -6.1              -2.4
Hold   fill         +2.4              +1.1
Hold   vectors      +0.8              +1.0
Hold   results      +0.2              +0.1
Hold   scan         +0.4              -0.2
=====  ===========  ================  ================

The neighbours' registers were taken at 260.1 ps after the ``clk`` pin
at SS and 133.9 ps at FF, the arrival at the reference registers.

``rst_n`` is not compared, because its bound is a maximum delay that
ignores clock latency (section 4). The TT model is held to the first
part of the check only.

9 SRAM timing
=============

The SRAMs (fakeram_256x128 and fakeram_256x64) have a typical-only
timing view, which the constraints derate by 10% at every corner, twice
the cell derate. Every figure of sections 3 and 8 and every model arc
whose path passes through an SRAM is therefore an estimate. The fakeram
pins need about 50 ps of hold at every corner, which the block meets
with its own hold buffers, so nothing of it reaches the top level.

10 Release 1.1
==============

Release 1.1 labels a block normal when MARGIN is 0 and P_bg equals
F_bg, where release 1.0 labels it covered (Kalonji-OCC interface,
section 5.5). With MARGIN 1 or more the labels are the same. Ports,
result format, registers, latency and throughput do not change.

The change was made as an ECO on the release 1.0 layout (Kalonji-OCC
runs, run E2). It keeps the pins, the outline, the clock tree and the
placement of every cell, and the LEF abstract is equal byte for byte to
release 1.0's, so the top level keeps its floorplan, pin access and
clock balance. The views that change are listed below, with where
``make signoff`` writes them.

======================================  ===============================================
File under build/eco/kalonji_occ        Change from release 1.0
======================================  ===============================================
final/final.v                           104 cells removed and 144 added in the label
                                        comparisons of ``u_classify``
final/final.gds                         The same cells and wires in a region of about
                                        11 x 6 um, 372 nets routed again
views/kalonji_occ_{ss,tt,ff}.lib        Arc values within 1.84 ps of release 1.0's
                                        (``res_ready`` at SS), area +4.0 um2
views/kalonji_occ_{ss,tt,ff}.spef       Extracted again from the new layout
views/kalonji_occ_{func,shift}.sdc      Written again, same constraints
======================================  ===============================================

The clock arrival at the block's registers (240.8 ps at SS, 145.5 ps at
FF), the power (70.6 mW) and the static IR drop (1.12%) are those of
release 1.0 to within 0.01 ps, 0.01 mW and 0.01%.

Release 1.1 has no spare cells (release 1.2 has, section 11.1). It
places its new cells in sites that the old cones and the fill left
free, so it changes the base layers as well as the metal. A change that must keep the base layers,
such as one after the top level's tape-out, has no cell in place to
take it with metal changes alone, and would need new base layers too.

11 Release 1.2
==============

Release 1.2 is release 1.1's function, with the same ports, result
format, registers, latency and throughput, laid out anew with a power
and hold-buffer recovery and with spare cells for later metal-only
changes (Kalonji-OCC specification, section 10; Kalonji-OCC runs, run
F5). Its LEF abstract is equal byte for byte to release 1.0's (outline,
pins, pin order, layers and blockages; ``make lp-check-lef``), so the
top level keeps its floorplan and pin access. Everything else is new,
and ``make signoff`` writes it under ``build/lp/kalonji_occ``:

======================================  ===============================================
File under build/lp/kalonji_occ         Change from release 1.1
======================================  ===============================================
final/final.v                           New netlist: 32,593 placed cells (28,082
                                        synthesized), 66.6% RVT, 2.4% SLVT, 288
                                        spare cells and their 32 tie cells
final/final.gds                         New layout on the same outline and pins
views/kalonji_occ_{ss,tt,ff}.lib        New arc values; the output ports keep drivers
                                        of release 1.0's strength
views/kalonji_occ_{ss,tt,ff}.spef       Extracted from the new layout
views/kalonji_occ_{func,shift}.sdc      Written again, same constraints
======================================  ===============================================

The figures that the top level balances and budgets against change as
below (run F5):

===================================  ===============  ===============
Figure                               Release 1.1      Release 1.2
===================================  ===============  ===============
Mean clock arrival, registers, SS    240.8 ps         262.3 ps
Mean clock arrival, registers, FF    145.5 ps         162.1 ps
Worst clock slew at TT               38.3 ps          32.3 ps
Power at the workload                70.6 mW          69.8 mW
Standard cells in it                 13.5 mW          12.7 mW
Static IR drop inside the block      1.12% (7.8 mV)   1.06% (7.4 mV)
===================================  ===============  ===============

A top level balanced to release 1.1's clock arrival must take the
block's later arrival (about 22 ps at SS and 17 ps at FF) from the new
Liberty views. The power still holds 57.1 mW of SRAM power, as in
section 6.

The 16 scan chains run between the same ports as before, but they are
stitched anew: each chain takes its registers after the clock tree leaf
by leaf (``build/lp/kalonji_occ/cts/chains.txt``), and test patterns
must be generated again from the new netlist. The chains hold 9,689
registers, as traced from the routed layout by ``check-scan``; the 32
spare flip-flops are on none of them.

=====  ===========  ========  =====  ===========  ========
Chain  Flip-flops   Inverted  Chain  Flip-flops   Inverted
=====  ===========  ========  =====  ===========  ========
0      584          no        8      619          yes
1      585          yes       9      601          yes
2      585          yes       10     619          yes
3      585          yes       11     611          yes
4      600          no        12     585          yes
5      657          yes       13     592          no
6      672          no        14     592          no
7      603          yes       15     599          yes
=====  ===========  ========  =====  ===========  ========

11.1 Spare cells
----------------

The block holds 32 groups of spare cells for metal-only changes, every
one named ``spare_NN_*`` with NN from 00 to 31. Each group holds:

==========  ==========================  ======================================
Name        Cell                        Use
==========  ==========================  ======================================
``ff``      SDFHx1_ASAP7_75t_L          scan flip-flop (QN only), on the free
                                        clock
``inv``     INVx2_ASAP7_75t_L           polarity
``buf``     BUFx2_ASAP7_75t_L           drive, delay
``nand``    NAND2x1_ASAP7_75t_L         two-input term
``nor``     NOR2x1_ASAP7_75t_L          two-input term
``aoi``     AOI22x1_ASAP7_75t_L         four-input AND-OR term
``oai``     OAI22x1_ASAP7_75t_L         four-input OR-AND term
``ao``      AO22x1_ASAP7_75t_L          four-input AND-OR term, true polarity
``xor``     XOR2x1_ASAP7_75t_L          bit flip, compare
``tie``     TIELOx1_ASAP7_75t_L         holds every input of the group low
==========  ==========================  ======================================

The groups stand on a regular grid over the logic band below the SRAM
row, in 8 columns at x = 15.4, 41.8, 68.2, 94.6, 121.0, 147.4, 173.8
and 200.2 um and 4 rows at y = 10.3, 26.4, 42.6 and 58.8 um in the die's
coordinates; the column at 121.0 um stands at 111.8 um in the upper
three rows, beside the vector SRAM. Each group starts at its grid point
and runs east in one or two rows for about 6 um (tie cell first), as the final
DEF places it; ``build/lp/kalonji_occ/spares/spares.txt`` lists the
grid points.
Their cells are fixed, kept from every repair, and LVT.

The spare flip-flops are leaves of the clock tree on the ungated clock.
Their D, SI and SE inputs are tied low, their QN outputs are unconnected,
and they start no timed path. A metal-only change disconnects the pins
it needs from the tie net and wires them on M2 to M7 with vias V1 to
V7, the layers that the block's signals use. M1 holds the cells' pins
and rails, and M8 and M9 the supply mesh; neither takes signal wires.
Each V1 via that joins a pin lands on the cell's own M1 pin shape. In
release 1.3 the M1 mask does not change (section 12), but the frozen
check of the sign-off command counts V1 vias as shapes on M1, and found
32 such changes at the pins that the change joins or cuts, so M1 cannot
be one of the layers that a metal-only change holds there. A change that takes a spare
flip-flop into use must keep it off the scan chains or stitch it in by
metal, and timing of the changed paths must be checked again with the
block's views.

12 Release 1.3
==============

Release 1.3 is release 1.2 with configuration register 4, FORCE_NORMAL
(Kalonji-OCC interface, section 4.1), made as a metal-only change on
release 1.2's routed database (Kalonji-OCC specification, section 11;
Kalonji-OCC runs, run E3). Ports, result format, latency and throughput
are those of release 1.2, and a stream that never writes index 4 gets
the same results. The LEF abstract is equal byte for byte to release
1.0's (``make mo-check-lef``), so the top level keeps its floorplan and
pin access. ``make signoff`` writes the rest under
``build/mo/kalonji_occ``:

======================================  ===============================================
File under build/mo/kalonji_occ         Change from release 1.2
======================================  ===============================================
final/final.v                           16 spare cells in use; same cells, names and
                                        places
final/final.gds                         New wiring on M2 to M6 and vias V1 to V5
views/kalonji_occ_{ss,tt,ff}.lib        Arc values within 10.4 ps at SS, 6.7 ps at TT
                                        and 4.3 ps at FF of release 1.2's
views/kalonji_occ_{ss,tt,ff}.spef       Extracted from the new layout
views/kalonji_occ_{func,shift}.sdc      Written again, same constraints
======================================  ===============================================

The largest change of an arc is the setup of ``vec_data[63]`` at SS,
10.4 ps more, since the net behind its input buffer runs beside new
wires and gains 1.7 fF; the register behind it keeps 224 ps of setup
slack inside the block. The clock tree is unchanged, and the mean clock
arrival of the registers, the clock slew, the power at the workload
(69.8 mW) and the static IR drop (1.06%) are those of release 1.2.

12.1 Masks
----------

Ten masks change, all at or above V1; the comparison of the two GDS
files (``make mo-masks``, run E3) lists them:

======  =====================  ======  =====================
Mask    GDS layer              Mask    GDS layer
======  =====================  ======  =====================
V1      21/0                   M2      20/0
V2      25/0                   M3      30/0
V3      35/0                   M4      40/0
V4      45/0                   M5      50/0
V5      55/0                   M6      60/0
======  =====================  ======  =====================

Every other layer keeps its shapes: the wells, fins, active, gate and
gate cut, implants and Vt layers, local interconnect (LIG, LISD), V0,
M1, V6 to V8, M7 to M9 and the pin and label layers.

12.2 The register and test
--------------------------

FORCE_NORMAL is the spare flip-flop ``spare_05_ff`` on the free clock.
It is cleared by the core reset and written by config packets at index
4, like the other registers. Its scan input and enable stay tied low,
so it is on none of the 16 chains, the chain table of section 11 holds
unchanged, and test patterns of release 1.2 apply as they are. Scan
neither sets nor observes the register, and the stuck-at faults of its
decode and of the label's new terms are covered by functional patterns
only.

12.3 Spare cells left
---------------------

272 spare cells remain: 28 whole groups, and in groups 4, 5, 6 and 12
the cells that release 1.3 left (Kalonji-OCC specification, section
11.5). Every group keeps its tie cell, and every spare flip-flop but
that of group 5 is free. The release 1.3 netlist names the spares as
before; the proofs rename those in use as listed in
``build/mo/kalonji_occ/eco/in_use.txt``.

13 Release 1.4
==============

Release 1.4 is release 1.3's function, with the same ports, result
format, configuration registers, latency and throughput, laid out anew
with the fill input's skid buffer changed inside so that the standard
cells draw less power (Kalonji-OCC plan, section 12; Kalonji-OCC runs,
runs D1 and F8). A stream gives the same results cycle for cycle on
releases 1.3 and 1.4. The LEF abstract is equal byte for byte to
release 1.0's (outline, pins, pin order, layers and blockages; ``make
dg-check-lef``), so the top level keeps its floorplan and pin access.
Everything else is new, and ``make signoff`` writes it under
``build/dg/kalonji_occ``:

======================================  ===============================================
File under build/dg/kalonji_occ         Change from release 1.3
======================================  ===============================================
final/final.v                           New netlist: 32,884 placed cells (28,356
                                        synthesized), 49.8% RVT, 4.5% SLVT, 288
                                        spare cells and their 32 tie cells
final/final.gds                         New layout on the same outline and pins
views/kalonji_occ_{ss,tt,ff}.lib        New arc values; the output ports keep drivers
                                        of release 1.0's strength
views/kalonji_occ_{ss,tt,ff}.spef       Extracted from the new layout
views/kalonji_occ_{func,shift}.sdc      Written again, same constraints
======================================  ===============================================

The figures that the top level balances and budgets against change as
below (run F8):

===================================  ===============  ===============
Figure                               Release 1.3      Release 1.4
===================================  ===============  ===============
Mean clock arrival, registers, SS    262.3 ps         252.9 ps
Mean clock arrival, registers, FF    162.1 ps         154.3 ps
Worst clock slew at TT               32.3 ps          32.2 ps
Power at the workload                69.8 mW          69.3 mW
Standard cells in it                 12.7 mW          12.2 mW
Static IR drop inside the block      1.06% (7.4 mV)   1.02% (7.1 mV)
===================================  ===============  ===============

A top level balanced to release 1.3's clock arrival must take the
block's earlier arrival (about 9 ps at SS and 8 ps at FF) from the new
Liberty views. The power still holds 57.1 mW of SRAM power, as in
section 6.

13.1 Masks
----------

Release 1.4 changes every mask that the cells and the signal wires
draw, base layers included. The comparison of release 1.3's and release
1.4's GDS files (``make dg-masks`` on run F8's build) finds
these layers changed: Gate, GCut, Active, LIG, LISD, V0, M1 to M7, V1
to V6, SDT, the SLVT and LVT implants, and the pin texts of M1, M2, the
well and P_SUB. The layers that the cells draw uniformly or that carry
the supply mesh keep their shapes: well, fin, N and P select, V7, M8,
V8, M9, the boundary and the pin and label layers of M4, M5 and M9.

13.2 Scan
---------

The 16 scan chains run between the same ports as before, stitched anew
by clock leaf as in release 1.2 (``build/dg/kalonji_occ/cts/chains.txt``),
so test patterns must be generated again from the new netlist. The
chains hold 9,709 registers, as traced from the routed layout by
``check-scan``; the 32 spare flip-flops are on none of them.
FORCE_NORMAL is an ordinary register of the netlist in release 1.4 (not
a spare flip-flop as in release 1.3): it is cleared by the core reset
and sits on chain 14, 149 flip-flops ahead of ``scan_out[14]``, so scan
sets and observes it.

=====  ===========  ========  =====  ===========  ========
Chain  Flip-flops   Inverted  Chain  Flip-flops   Inverted
=====  ===========  ========  =====  ===========  ========
0      584          no        8      599          yes
1      585          yes       9      608          no
2      585          yes       10     598          no
3      585          yes       11     633          yes
4      610          no        12     598          no
5      680          no        13     592          no
6      648          no        14     593          yes
7      612          no        15     599          yes
=====  ===========  ========  =====  ===========  ========

13.3 Spare cells
----------------

Release 1.4 is a new base, so all 288 of its spare cells are free again,
none taken into use. They are the 32 groups of section 11.1, with the
same cells, names, tie cells and rules, on the same grid points
(``build/dg/kalonji_occ/spares/spares.txt`` equals release 1.2's list).
Each group starts at its grid point as before; 138 of the 320 cells
stand exactly where release 1.2 placed them and the others within 1.62
um of it, as the placement of the new netlist around them gave. A
metal-only change on release 1.4 follows section 11.1 and the steps of
release 1.3 (section 12), against release 1.4's own database.

14 Release 1.5
==============

Release 1.5 is the 1.25 GHz speed grade of release 1.4, for 4K144. It
has release 1.4's function cycle for cycle at every port, with the same
result format, configuration registers and latency, and it is laid out
anew, timed at 800 ps (Kalonji-OCC plan, section 13; Kalonji-OCC runs,
runs G1 and F10). The LEF abstract is equal byte for byte to release
1.0's (outline, pins, pin order, layers and blockages; ``make
sg-check-lef``), so the top level keeps its floorplan and pin access.
The port budgets stay the same in picoseconds (fill 470 ps, vectors
425 ps, results 380 ps from the mean clock arrival), so the neighbours'
timing does not change. Everything else is new, and ``make signoff``
writes it under ``build/sg/kalonji_occ``:

======================================  ===============================================
File under build/sg/kalonji_occ         Change from release 1.4
======================================  ===============================================
final/final.v                           New netlist: 34,585 placed cells (29,791
                                        synthesized), 40.0% RVT, 3.6% SLVT, 288
                                        spare cells and their 32 tie cells
final/final.gds                         New layout on the same outline and pins
views/kalonji_occ_{ss,tt,ff}.lib        Timed at 800 ps; the output ports keep
                                        drivers of release 1.0's strength
views/kalonji_occ_{ss,tt,ff}.spef       Extracted from the new layout
views/kalonji_occ_{func,shift}.sdc      The grade's functional constraints
                                        (``constraints/func_sg.sdc``) and the same
                                        shift constraints
======================================  ===============================================

The functional constraints differ from release 1.4's in the period
(800 ps), the reset and scan ports' budgets (400 ps, half the period)
and the reset's delay bound (800 ps). The figures that the top level
balances and budgets against change as below (run F10):

===================================  ===============  ===============
Figure                               Release 1.4      Release 1.5
===================================  ===============  ===============
Clock period at SS                   943 ps           800 ps
Mean clock arrival, registers, SS    252.9 ps         250.5 ps
Mean clock arrival, registers, FF    154.3 ps         153.0 ps
Worst clock slew at TT               32.2 ps          32.2 ps
Power at the workload                69.3 mW          82.7 mW
Standard cells in it                 12.2 mW          15.0 mW
SRAM power assumed by the analysis   3.5 mW a window  4.2 mW a window
                                     SRAM, 2.0 mW     SRAM, 2.4 mW
                                     vector SRAM      vector SRAM
Static IR drop inside the block      1.02% (7.1 mV)   1.00% (7.0 mV)
===================================  ===============  ===============

The SRAM power of the analysis is the stated power of release 1.4
scaled by the clock ratio 943/800 and rounded up. With the SRAMs'
clock-pin power from their timing view, the nine SRAMs draw 67.7 mW of
the 82.7 mW. A top level that carries the SRAMs' real power numbers
should analyse the supply drop again with them.

14.1 Masks, scan and spare cells
--------------------------------

Release 1.5 changes every mask that the cells and the signal wires
draw, as release 1.4 did (section 13.1). Its 16 scan chains run
between the same ports, stitched anew by clock leaf
(``build/sg/kalonji_occ/cts/chains.txt``), and hold 9,666 registers,
FORCE_NORMAL among them, so test patterns must be generated again from
the new netlist. The 288 spare cells are the 32 groups of section 11.1
with the same cells, names, tie cells and rules, on the same grid
points (``build/sg/kalonji_occ/spares/spares.txt`` equals release
1.2's list). 127 of the 320 cells stand exactly where release 1.4
placed them and the others within 1.46 um of it. All are free.

14.2 Frame budget at 4K144
--------------------------

At 1.25 GHz and 144 Hz a frame has 8,680,556 cycles. The block rate
and the window refills take 98.5% of them:

=======================================  ============  ========
Item                                     Cycles        Share
=======================================  ============  ========
Blocks: 129,600 (3840 x 2160 / 64) at    8,294,400     95.55%
64 cycles
Row refills: 270 block rows, 960 beats   259,200       2.99%
beyond the row's first block
Left for configuration packets and       126,956       1.46%
barriers
Frame at 1.25 GHz and 144 Hz             8,680,556     100%
=======================================  ============  ========

The steady block rate at 800 ps is 19.531 M blocks/s, against the
19.246 that 4K144 with the refills needs. The frame cache must deliver
8,553,600 beats a frame (64 beats a block and the refills), 1.232 G
beats/s or 39.4 GB/s of 32-byte beats, so the fill port must take a
beat on 98.5% of the cycles on average. It takes one in every cycle
only while the beats rotate over the four windows (Kalonji-OCC
interface, section 3), so the frame cache must keep that order through
each block row. A stall of the fill stream or of the result stream
comes out of the 1.46% that is left. A barrier costs 2 cycles in a row
sweep (Kalonji-OCC interface, section 3), so one barrier for every four
blocks takes 64,800 cycles, 0.75% of the frame, and leaves 0.72% for
configuration packets and stalls.

15 Release 1.6: east-facing derivative
======================================

Release 1.6 is release 1.4's function for a second chip, whose frame
cache and interpolator lie east of the block across a short channel, in
a slot that is taller than it is wide. It has release 1.4's ports,
result format, configuration registers, latency (13 cycles) and rate
(64 cycles a block), cycle for cycle, from the same RTL, and runs at
1.06 GHz (943 ps) with the same port budgets (Kalonji-OCC plan,
section 14; Kalonji-OCC runs, runs H1 and F11). Its outline, pins and
abstract are its own; releases 1.0 to 1.5 keep theirs.

========================  ==============================================
Item                      Release 1.6
========================  ==============================================
Die                       155.250 x 215.460 um (33,450.2 um2), long
                          edges north to south
Core                      150.930 x 211.140 um at 2.16 um from each die
                          edge
Signal layers             M1 to M7
Supply pins               VDD and VSS as 12 and 13 M9 straps running
                          north to south over the whole height
========================  ==============================================

15.1 Pins
---------

All 441 stream pins lie on the east edge on M4, from south to north
with the LSB first, in release 1.0's order, 0.432 or 0.480 um apart
(two M4 tracks' worth of rounding about a mean of 0.475 um). The
table gives each group's span as pin centres above the die's south
edge:

==========================================  ======  ===================
Group (south to north)                      Pins    Span on the east
                                                    edge
==========================================  ======  ===================
fill_valid, fill_ready, fill_last,          269     3.180 to 130.524 um
fill_frame[1:0], fill_addr[7:0],
fill_data[255:0]
vec_valid, vec_ready, vec_data[63:0]        66      131.004 to
                                                    161.916 um
res_valid, res_ready, res_data[103:0]       106     162.396 to
                                                    212.316 um
==========================================  ======  ===================

The clock, reset and scan pins lie on the west edge on M4, 1.056 um
apart, in the band between the two SRAM rows, from north to south:

============================  =====================
Pins                          Span on the west edge
============================  =====================
scan_in[0] to scan_in[15]     125.676 to 109.836 um
scan_en, clk, rst_n           108.780, 107.724,
                              106.668 um
scan_out[0] to scan_out[15]   105.612 to 89.772 um
============================  =====================

``views/kalonji_occ_east.lef`` is the committed abstract; ``make
east-check-lef`` holds it equal to the built one below its comment
lines, and the views check holds its pins to the east edge in order.

15.2 What changes for the top
-----------------------------

Against release 1.4, the top level takes new views of every kind.
``make signoff`` writes them under ``build/east/kalonji_occ``:

======================================  ===============================================
File                                    Change from release 1.4
======================================  ===============================================
``views/kalonji_occ_east.lef``          New abstract: the turned outline, the stream
(committed), views/kalonji_occ.lef      pins on the east edge, the clock, reset and
                                        scan pins on the west edge, M9 straps north to
                                        south
views/kalonji_occ_{ss,tt,ff}.lib        Timed on the new layout at 943 ps, each corner
                                        written in a session of its own
views/kalonji_occ_{ss,tt,ff}.spef       Extracted from the new layout
final/final.v                           New netlist: 32,448 placed cells (28,356
                                        synthesized), 65.0% RVT, 1.6% SLVT, 288 spare
                                        cells and their 32 tie cells
final/final.gds                         New layout, new masks on every layer
views/kalonji_occ_{func,shift}.sdc      Release 1.4's constraints, unchanged: the same
                                        budgets from the mean clock arrival (fill
                                        470 ps, vectors 425 ps, results 380 ps)
======================================  ===============================================

The figures that the top level balances and budgets against (run F11):

===================================  ===============  ===============
Figure                               Release 1.4      Release 1.6
===================================  ===============  ===============
Mean clock arrival, registers, SS    252.9 ps         249.5 ps
Mean clock arrival, registers, FF    154.3 ps         150.9 ps
Worst clock slew at TT               32.2 ps          42.7 ps
Power at the workload                69.3 mW          69.4 mW
Standard cells in it                 12.2 mW          12.3 mW
Static IR drop inside the block      1.02% (7.1 mV)   1.21% (8.5 mV)
===================================  ===============  ===============

15.3 The block model at the ports
---------------------------------

The views check (``make east-checks``) times a small top that holds
the block's Liberty model with neighbour registers clocked at the
block's own arrival, and sets each port group's worst slack against
the flat block's on the sign-off parasitics. Release 1.6 agrees within
the check's 10 ps at SS and 5 ps at FF:

==============  ================  ================
Port group      Setup at SS,      Hold at FF,
                model less flat   model less flat
==============  ================  ================
fill in         -4.1 ps           +1.2 ps
fill out        -7.0 ps           +2.6 ps
vec in          -6.9 ps           -0.4 ps
vec out         -3.9 ps           +1.1 ps
res in          -3.6 ps           +2.1 ps
res out         -4.0 ps           -0.2 ps
scan in         +0.6 ps           +2.0 ps
scan out        -5.2 ps           -1.1 ps
==============  ================  ================

The model reads setup up to 7.0 ps worse than the flat block, so it is
the safe side at the top. The reset input is timed by a delay bound
alone and is not compared.

15.4 Scan and spare cells
-------------------------

The 16 scan chains run between the same ports and hold 9,709
registers, FORCE_NORMAL among them, stitched anew by clock leaf
(``build/east/kalonji_occ/cts/chains.txt``), so test patterns must be
generated again from the new netlist. The 288 spare cells are the 32
groups of section 11.1 with the same cells, names, tie cells and rules,
on a grid of 4 columns and 8 rows over the whole core; a grid point on
a window SRAM moves to the nearest lane channel or just east of the
SRAM rows, and one on the vector SRAM to its nearer side. All are free.
The group origins (``build/east/kalonji_occ/spares/spares.txt``), in
um:

==========  ========  ========  ========  ========
Row, y      Column 1  Column 2  Column 3  Column 4
==========  ========  ========  ========  ========
200.104     25.910    73.420    101.180   134.224
173.711     25.910    73.420    101.180   137.090
147.319     25.910    73.420    101.180   137.090
120.926     21.026    58.759    96.491    134.224
94.534      21.026    58.759    96.491    134.224
68.141      25.910    73.420    101.180   134.224
41.749      25.910    73.420    101.180   134.224
15.356      25.910    73.420    101.180   134.224
==========  ========  ========  ========  ========

Groups are numbered from the south-west, west to east and then
north: spare_00 at (25.910, 15.356) to spare_31 at (134.224,
200.104). The two middle rows lie in the band between the SRAM rows;
the others stand in the lane channels and the east strip.

16 Release 1.7: one SRAM a window
=================================

Release 1.7 is a drop-in for release 1.4 in the first chip's slot, for
a chip whose memory list offers each frame window as one 256x256 SRAM.
It has release 1.4's ports, pins, outline, constraints and port
budgets, result format, configuration registers, latency (13 cycles)
and rate (64 cycles a block) at 1.06 GHz (943 ps) (Kalonji-OCC plan,
section 15; Kalonji-OCC interface, section 8; Kalonji-OCC runs, run
J1). Releases 1.0 to 1.6 keep their views.

16.1 What stays and what changes for the top
--------------------------------------------

The abstract equals release 1.0's byte for byte (``make
m256-check-lef``), and the views check holds its pins and outline to
release 1.0's item by item. The constraints of the two modes are
release 1.4's, but for the derate of the window SRAM's typical view,
which names the new macro. ``make signoff`` writes the views under
``build/m256/kalonji_occ``:

======================================  ===============================================
File                                    Change from release 1.4
======================================  ===============================================
views/kalonji_occ.lef                   None: release 1.0's outline, pins and supply
                                        straps
views/kalonji_occ_func.sdc,             Release 1.4's budgets (fill 470 ps, vectors
views/kalonji_occ_shift.sdc             425 ps, results 380 ps); the SRAM derate names
                                        fakeram7_256x256
views/kalonji_occ_{ss,tt,ff}.lib        Timed on the new layout at 943 ps, each corner
                                        in a session of its own
views/kalonji_occ_{ss,tt,ff}.spef       Extracted from the new layout
final/final.v                           New netlist: 32,737 placed cells (28,809
                                        synthesized), 67.0% RVT, 2.4% SLVT, 288 spare
                                        cells and their 32 tie cells
final/final.gds                         New layout: five SRAM macros in place of nine
======================================  ===============================================

The macros that the top level's memory test and its macro list must
carry:

==========================  =================  =====  ==================================
Instance                    Macro              Size   Content
==========================  =================  =====  ==================================
u_lane0.u_sram.u_ram        fakeram7_256x256   33.25  Window of frame n-1
                                               x 84
u_lane1.u_sram.u_ram        fakeram7_256x256   as     Window of frame n
                                               above
u_lane2.u_sram.u_ram        fakeram7_256x256   as     Window of frame n+1
                                               above
u_lane3.u_sram.u_ram        fakeram7_256x256   as     Window of frame n+2
                                               above
u_vec_fifo.u_sram.u_ram     fakeram_256x64     16.72  Vector FIFO, release 1.4's
                                               x 42
==========================  =================  =====  ==================================

Word {y, a} of a window SRAM holds window columns 32a to 32a + 31 of
row y, release 1.4's two bank words side by side. Each SRAM's chip
enable is held off while scan_en is high, as in release 1.4.

16.2 Power and IR drop
----------------------

The SRAMs are charged for the IR analysis with the locked figures:
11.1 mW for each window SRAM (its two stated 3.5 mW SRAMs scaled by
15,360 against 9,728 bits moved a block at worst) and 2.0 mW for the
vector SRAM, 46.4 mW in all. The figures that the top level budgets
against (sign-off of run J1a):

===================================  ===============  ===============
Figure                               Release 1.4      Release 1.7
===================================  ===============  ===============
Mean clock arrival, registers, SS    252.9 ps         262.3 ps
Mean clock arrival, registers, FF    154.3 ps         164.3 ps
Worst clock slew at TT               32.2 ps          44.8 ps
Power at the workload                69.3 mW          73.7 mW
Standard cells in it                 12.2 mW          12.2 mW
SRAMs in it                          57.1 mW          61.6 mW
Static IR drop inside the block      1.02% (7.1 mV)   0.71% (5.0 mV)
===================================  ===============  ===============

The clock arrives about 10 ps later than in release 1.4, which the top
level's clock balancing must take.

16.3 Fill port, configuration and results
-----------------------------------------

Every result equals release 1.4's for every stream. Three behaviours
at the ports differ in timing (interface, section 8):

* ``fill_ready`` can fall in other cycles when beats contend with reads.
  With every row straddled and beats in the rotation order the port
  still takes a beat in every cycle of a sweep without barriers. A
  window that gets every beat takes one in each of its free cycles, at
  least 20 in 64 while blocks are read, where release 1.4's took one in
  every other cycle.
* A barrier packet no longer waits for the reads of the blocks ahead;
  the beats behind its mark wait instead, until the final read of every
  block ahead. Once the packet has left, the port takes up to ten beats
  behind the mark, where release 1.4 takes two. A config packet still
  waits for the results of the blocks ahead, which come 82 cycles after
  issue instead of 61, 21 cycles more for a config behind a block.
* The output buffer holds three results, so with ``res_ready`` low
  three blocks can finish before blocks stop starting. A result taken
  at most 109 edges after the edge at which it enters the buffer delays
  no block, against 66 in release 1.4 (run record T1). In the bench's
  pace case a result taken 151 edges after it entered delayed the next
  block by 42 cycles.

16.4 The block model at the ports
---------------------------------

The views check times a small top with the block's Liberty model and
sets each port group's worst slack against the flat block's on the
sign-off parasitics (run J1a). Release 1.7 agrees within the check's
10 ps at SS and 5 ps at FF:

==============  ================  ================
Port group      Setup at SS,      Hold at FF,
                model less flat   model less flat
==============  ================  ================
fill in         -2.9 ps           +0.5 ps
fill out        +0.7 ps           -1.0 ps
vec in          -2.8 ps           +1.8 ps
vec out         -2.4 ps           +0.2 ps
res in          -8.8 ps           +1.8 ps
res out         -1.5 ps           -0.7 ps
scan in         -5.9 ps           +1.5 ps
scan out        -8.2 ps           -0.8 ps
==============  ================  ================

16.5 Scan and spare cells
-------------------------

The 16 scan chains run between the same ports and hold 9,841
registers, FORCE_NORMAL among them, stitched anew, so test patterns
must be generated again from the new netlist. The 288 spare cells are
the 32 groups of section 11.1 with the same cells, names, tie cells and
rules, on a grid of 8 columns and 4 rows over the logic band south of
the SRAM row; the grid points on the vector SRAM move to its west side.
All are free (``make m256-checks``). The group origins
(``build/m256/kalonji_occ/spares/spares.txt``), in um:

==========  ======  ======  ======  =======  =======  =======  =======  =======
Row, y      Col 1   Col 2   Col 3   Col 4    Col 5    Col 6    Col 7    Col 8
==========  ======  ======  ======  =======  =======  =======  =======  =======
58.818      15.360  41.759  68.158  94.557   111.776  147.356  173.755  200.154
42.630      15.360  41.759  68.158  94.557   111.776  147.356  173.755  200.154
26.442      15.360  41.759  68.158  94.557   111.776  147.356  173.755  200.154
10.254      15.360  41.759  68.158  94.557   120.957  147.356  173.755  200.154
==========  ======  ======  ======  =======  =======  =======  =======  =======

Groups are numbered from the south-west, west to east and then north:
spare_00 at (15.360, 10.254) to spare_31 at (200.154, 58.818).

17 Release 1.8: gated SRAM clocks
=================================

Release 1.8 is a drop-in for release 1.7. Each of its five SRAM clock
pins is behind a clock gate of its own, enabled by the register that
drives the macro's ce_in, and everything the top level sees at the
ports is release 1.7's: outline, pins, constraints and port budgets,
result format, configuration registers, latency (13 cycles) and rate
(64 cycles a block) at 1.06 GHz (943 ps) (Kalonji-OCC plan, section 16;
Kalonji-OCC interface, section 9; Kalonji-OCC runs, run K1). Its
figures come from run K1y. Releases 1.0 to 1.7 keep their views.

17.1 Views
----------

The abstract equals release 1.0's byte for byte, and ``make
gated-check-lef`` checks the whole file against release 1.0's at
``make signoff``. The constraints of both modes are release 1.7's.
``make signoff`` writes the views under ``build/gated/kalonji_occ``:

======================================  ===============================================
File                                    Change from release 1.7
======================================  ===============================================
views/kalonji_occ.lef                   None: release 1.0's outline, pins and supply
                                        straps
views/kalonji_occ_func.sdc,             Release 1.7's constraints (fill 470 ps,
views/kalonji_occ_shift.sdc             vectors 425 ps, results 380 ps, SRAM derate)
                                        as applied to the new layout
views/kalonji_occ_{ss,tt,ff}.lib        Timed on the new layout at 943 ps, each corner
                                        in a session of its own
views/kalonji_occ_{ss,tt,ff}.spef       Extracted from the new layout
final/final.v                           New netlist: 32,611 placed cells (28,958
                                        synthesized), 80.3% RVT, 7.0% SLVT, 288 spare
                                        cells, five SRAM clock gates
final/final.gds                         New layout with release 1.7's five SRAM macros
                                        in the same places
======================================  ===============================================

The macros and their instance names are those of section 16.1.

17.2 SRAM clocks and memory test
--------------------------------

Each macro's gate latches the enable register while clk is low, so the
macro receives exactly the rising edges at which it samples ce_in high.
In functional operation no macro sees an edge with ce_in low. The gate's
test enable is scan_en, as for every other clock gate of the block. The
macro clocks outside functional operation:

==========================  ====================================================
Condition                   Macro clocks
==========================  ====================================================
Reset                       Both enable registers are cleared, so no macro gets
                            an edge. Contents are kept.
Scan shift (scan_en high)   Every gate is open and every macro clock runs in
                            every cycle, with ce_in held low (no access).
Scan capture (scan_en low)  Each gate and ce_in follow the scanned-in enable
                            register, so a macro is clocked exactly when enabled.
==========================  ====================================================

The block has no memory built-in self-test and no bypass, so the macros
cannot be reached from the ports in test. A memory test at the top must
run through the functional ports (fill port writes and block packets
that read) or through scan capture cycles with the enable register
loaded high (Kalonji-OCC interface, section 9). The edges in shift come
with ce_in low and are charged by the macro views as clock power.

17.3 Power and IR drop
----------------------

The sign-off power at the workload is 66.712 mW, 7.004 mW under
release 1.7's 73.716 mW. Of it, 12.218 mW is in standard cells and
54.494 mW in the SRAMs: the stated 46.4 mW, unchanged, and 8.094 mW
that the SRAM views charge. The standard cells by group, in mW:

==========================  ===========  ===========
Group                       Release 1.7  Release 1.8
==========================  ===========  ===========
Flip-flops                  6.072        6.029
Clock tree and clock gates  2.777        2.721
Other logic                 3.011        3.140
Hold buffers                0.252        0.285
Spare cells                 0.043        0.043
Standard cells              12.155       12.218
==========================  ===========  ===========

The power that the SRAM views charge to each macro, in mW:

=======================  ================  ===========  ===========
Instance                 Macro             Release 1.7  Release 1.8
=======================  ================  ===========  ===========
u_lane0.u_sram.u_ram     fakeram7_256x256  3.046        1.936
u_lane1.u_sram.u_ram     fakeram7_256x256  3.052        2.036
u_lane2.u_sram.u_ram     fakeram7_256x256  3.041        2.031
u_lane3.u_sram.u_ram     fakeram7_256x256  3.039        1.890
u_vec_fifo.u_sram.u_ram  fakeram_256x64    2.982        0.201
All                                        15.161       8.094
=======================  ================  ===========  ===========

The IR analysis charges the SRAMs the stated 46.4 mW, unchanged from
release 1.7 (Kalonji-OCC plan, section 16.4). The static drop inside
the block is 0.66% (4.62 mV), against release 1.7's 0.71% (4.97 mV).

17.4 Scan and spare cells
-------------------------

The 16 scan chains run between the same ports and hold 9,854
registers, stitched anew, so test patterns must be generated again
from the new netlist. The 288 spare cells stand on release 1.7's grid,
the 32 groups on 8 columns and 4 rows with the origins of section 16.5,
and all are free (``make gated-checks``).

18 Release 1.9: gated SRAM clocks on the first chip's release
=============================================================

Release 1.9 is a drop-in for release 1.4, and the first chip's release
at 1.06 GHz (943 ps). Each of its nine SRAM clock pins is behind a
clock gate of its own, enabled by the register that drives the macro's
ce_in, and everything the top level sees at the ports is release 1.4's:
outline, pins, constraints and port budgets, result format,
configuration registers, latency (13 cycles) and rate (64 cycles a
block) (Kalonji-OCC plan, section 17; Kalonji-OCC interface, section
10; Kalonji-OCC runs, run M1). Its figures come from run M1b. Release
1.5, the first chip's 1.25 GHz grade, keeps its SRAM clocks ungated.
Releases 1.0 to 1.8 keep their views.

18.1 Views
----------

The abstract equals release 1.0's byte for byte, and ``make
dg-gated-check-lef`` checks the whole file against release 1.0's at
``make signoff``. The constraints of both modes are release 1.4's.
``make dg-gated-layout`` (part of ``make signoff``) writes the views
under ``build/dg_gated/kalonji_occ``:

======================================  ===============================================
File                                    Change from release 1.4
======================================  ===============================================
views/kalonji_occ.lef                   None: release 1.0's outline, pins and supply
                                        straps
views/kalonji_occ_func.sdc,             Release 1.4's constraints (fill 470 ps,
views/kalonji_occ_shift.sdc             vectors 425 ps, results 380 ps, SRAM derate)
                                        as applied to the new layout
views/kalonji_occ_{ss,tt,ff}.lib        Timed on the new layout at 943 ps, each corner
                                        in a session of its own
views/kalonji_occ_{ss,tt,ff}.spef       Extracted from the new layout
final/final.v                           New netlist: 32,995 placed cells (28,424
                                        synthesized), 79.9% RVT, 6.7% SLVT, 288 spare
                                        cells, nine SRAM clock gates
final/final.gds                         New layout with release 1.4's nine SRAM macros
                                        in the same places
======================================  ===============================================

The figures that the top level balances and budgets against change as
below (run M1b against release 1.4 in run F13):

===================================  ===============  ===============
Figure                               Release 1.4      Release 1.9
===================================  ===============  ===============
Mean clock arrival, registers, SS    252.9 ps         258.8 ps
Mean clock arrival, registers, FF    154.3 ps         160.6 ps
Worst clock slew at register pins,   32.2 ps          32.3 ps
TT
Power at the workload                69.3 mW          55.4 mW
Standard cells in it                 12.2 mW          12.2 mW
Static IR drop inside the block      1.02% (7.1 mV)   0.98% (6.9 mV)
===================================  ===============  ===============

A top level balanced to release 1.4's clock arrival must take the
block's later arrival (about 6 ps at SS and FF) from the new Liberty
views.

18.2 SRAM clocks and memory test
--------------------------------

The nine macros, with their instance names, are release 1.4's. The
gate of each window bank is enabled by its lane's ``sram_enable``, so
both banks of a lane are clocked in the same cycles, and the vector
SRAM's by the FIFO's ``ram_enable``. The macro clocks in reset, scan
shift and capture, and what a memory test at the top needs, are as
section 17.2 gives them for release 1.8: no macro edge in reset, every
macro clock running with ce_in held low in shift, each gate and ce_in
following the scanned-in enable register in capture, and the macros
reached only through the functional ports (fill port writes and block
packets that read) or through capture cycles with an enable register
loaded high. The edges in shift come with ce_in low and are charged by
the macro views as clock power. Each gate is an ICGx8DC beside its
macro's clock pin, and drives the pin itself.

18.3 Power and IR drop
----------------------

The sign-off power at the workload is 55.413 mW, 13.859 mW under
release 1.4's 69.272 mW. Of it, 12.220 mW is in standard cells and
43.193 mW in the SRAMs: the stated 30.0 mW, unchanged, and 13.193 mW
that the SRAM views charge. The standard cells by group
(``make power-breakdown``), in mW:

==========================  ===========  ===========
Group                       Release 1.4  Release 1.9
==========================  ===========  ===========
Flip-flops                  6.099        6.042
Clock tree and clock gates  2.832        2.767
Other logic                 2.943        3.043
Hold buffers                0.292        0.325
Spare cells                 0.043        0.043
Standard cells              12.208       12.220
==========================  ===========  ===========

The power that the SRAM views charge to each macro, in mW:

=========================  ===============  ===========  ===========
Instance                   Macro            Release 1.4  Release 1.9
=========================  ===============  ===========  ===========
u_lane0.u_sram_even.u_ram  fakeram_256x128  3.011        1.623
u_lane0.u_sram_odd.u_ram   fakeram_256x128  3.011        1.624
u_lane1.u_sram_even.u_ram  fakeram_256x128  3.009        1.624
u_lane1.u_sram_odd.u_ram   fakeram_256x128  3.010        1.625
u_lane2.u_sram_even.u_ram  fakeram_256x128  3.014        1.626
u_lane2.u_sram_odd.u_ram   fakeram_256x128  3.009        1.624
u_lane3.u_sram_even.u_ram  fakeram_256x128  3.010        1.624
u_lane3.u_sram_odd.u_ram   fakeram_256x128  3.008        1.623
u_vec_fifo.u_sram.u_ram    fakeram_256x64   2.982        0.201
All                                         27.064       13.193
=========================  ===============  ===========  ===========

The IR analysis charges the SRAMs the stated 30.0 mW, unchanged from
release 1.4. The static drop inside the block is 0.98% (6.87 mV),
against release 1.4's 1.02% (7.11 mV).

18.4 Scan and spare cells
-------------------------

The 16 scan chains run between the same ports and hold 9,706
registers, stitched anew by clock leaf
(``build/dg_gated/kalonji_occ/cts/chains.txt``), so test patterns must
be generated again from the new netlist:

=====  ===========  =====  ===========
Chain  Flip-flops   Chain  Flip-flops
=====  ===========  =====  ===========
0      584          8      611
1      585          9      595
2      585          10     610
3      585          11     616
4      604          12     612
5      667          13     592
6      667          14     586
7      608          15     599
=====  ===========  =====  ===========

The 288 spare cells stand on release 1.4's grid: the spares stage's
list (``build/dg_gated/kalonji_occ/spares/spares.txt``) equals release
1.4's, the 32 groups on 8 columns at x = 15.360, 41.759, 68.158,
94.557, 120.957, 147.356, 173.755 and 200.154 um and 4 rows at y =
10.254, 26.442, 42.630 and 58.818 um, each group of a tie, a
flip-flop, an inverter, a buffer, NAND, NOR, AOI, OAI, AO and XOR
cell. All are free and fixed (``make dg-gated-checks``). A metal-only
change on release 1.9 follows section 11.1 and the steps of release
1.3 (section 12), against release 1.9's own database.
