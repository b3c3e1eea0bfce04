.. ==================================================================
.. integration.rst   Hand-off views and integration notes
.. ==================================================================

================================
Kalonji-OCC integration notes
================================

Kalonji-OCC is delivered as one ASAP7 hard macro of 215.514 x 155.250
um, with every stream pin on its south edge facing the frame cache and
the interpolator. This document lists the views that the build writes
and what the top level must provide. The ports and their behaviour are
given in the interface document (Kalonji-OCC interface).

1 Views
=======

``make final gds views`` writes the views below into
``build/kalonji_occ/``. None of them is committed, because each is
rebuilt from the committed sources.

======================================  ===============================================
File                                    Content
======================================  ===============================================
final/final.gds                         Layout, cells as instances, streamed with the
                                        platform's layer map. The SRAMs are black boxes
                                        of the platform.
views/kalonji_occ.lef                   Abstract with pins, obstructions and the M9
                                        supply straps
views/kalonji_occ_ss.lib                Timing model at SS, 0.63 V, 100 C
views/kalonji_occ_ff.lib                Timing model at FF (hold at the top level)
views/kalonji_occ_tt.lib                Timing model at TT
final/final.v                           Netlist without fill and taps
views/kalonji_occ_{ss,tt,ff}.spef       Extracted parasitics for each corner
final/final.sdc                         Constraints of the ``func`` mode as applied
constraints/func.sdc, shift.sdc         Constraints by mode, in the repository
======================================  ===============================================

Each timing model is written in a session with one corner loaded, from
the constraints without their driving cell, so that the clock port's
driver is not counted into every arc. Every figure in these models that
rests on the SRAM timing is an estimate, because the SRAMs have a
typical-only timing view, which is derated by 10% at every corner.

2 Clock and reset
=================

The block has one clock pin, ``clk``, and one tree inside it, which also
clocks the nine SRAMs. The top level sees the insertion delay in the
timing models. ``rst_n`` is asynchronous and is synchronized inside.
It must be low for at least three clock cycles. The reset of the block
alone, while its neighbours run, is described in the interface
document, section 1.

3 Test
======

``scan_en`` high selects shift mode, in which the 16 chains run from
``scan_in`` to ``scan_out`` at up to 100 MHz. Each chain inverts the
data at every flip-flop, because the scan flip-flops have only an
inverted output, so the pattern out of a chain of odd length is
inverted. The chain lengths are written by the flow to
``build/kalonji_occ/stitch/chains.txt``. ``scan_en`` must be low in
functional mode, and it also holds the SRAMs disabled.

4 Power
=======

The supply pins are the M9 straps of VDD and VSS, which run north to
south over the whole block. The top level connects to them from above.
The static IR drop is judged inside the block against 3% of the supply
at the workload's power, with 3.5 mW for each window SRAM and 2 mW for
the vector SRAM. A drop in the top level's own grid adds to it.
