.. ==================================================================
.. b1-b2-back-end-trial.rst   First clock tree, route and ECO
.. ==================================================================

=======================================
Runs B1 and B2: first back-end trial
=======================================

The clock tree, routing, fill, GDS, views and an ECO round were first
run on a copy of the P1 placement.

Run B1 stopped before routing. The fixed-metal check found 3,817
violations, all from the floorplan: the SRAM pins were off the M4 track
grid, so the router had no access to them, the SRAM pairs of adjacent
lanes stood 0.02 to 0.05 um apart (1,317 M4 spacing markers), and the
channel rows' rails ran into the SRAMs (2,496 M1 and M2 shorts). The
SRAM rows were snapped to the M4 pitch of 0.048 um, the pairs made to
abut exactly, and a keep-out of one site added on each channel side.

Run B2, with those changes, routed with no overflow (M3 at 14.1%) and no
DRC or antenna marker. The SRAM clock pins were taken off the tree and
each driven by a BUFx12f beside it, fed from the nearest register leaf
net, because left on the tree they saw 160 ps of slew. The sign-off
command's slack and electrical checks gave the figures below, before
and after one ECO round.

==========================  ==============  ==============
Item                        Before ECO      After ECO
==========================  ==============  ==============
Setup, func, SS             +53.8 ps        +53.7 ps
Hold, func, SS / TT / FF    -3.5 / -4.0 /   +17.2 / +11.1 /
                            -6.1 ps         +6.1 ps
Hold, shift, SS (rst_n)     -43.6 ps        -43.7 ps
Slew, scan_en tree          0.52 ns         passes
Ports without a buffer      16              11
==========================  ==============  ==============

About 10,000 hold buffers were inserted, a quarter of all cells. Before
hold repair 4,461 endpoints had less than 10 ps: 1,125 SRAM inputs, 446
port inputs and 2,890 register-to-register paths. The shift-mode hold
miss is on the reset pin into its synchronizer, which needs the same
asynchronous treatment as in func mode. The unbuffered ports need
buffers at placement.
