.. ==================================================================
.. f1-signoff.rst   First whole sign-off run of the routed block
.. ==================================================================

=====================================
Run F1: routed block and sign-off
=====================================

The frozen RTL was taken through the whole flow to GDS and views at
commit dbbfc70, in about two minutes from synthesis, and the sign-off
command ran every check in both modes at every corner (``signoff run
signoff/kalonji_occ.toml --record``, about eight minutes at ten cores).

A trial sign-off on the layout of run B2 had first failed DRC with
1,944 markers of M7.W.2 (M7 at most 0.64 um wide). The grid's stacks
from the rails straight to the 1.6 um M9 straps left M7 pads as wide as
the strap. The rails now climb through 0.12 um M5 and 0.288 um M6 straps
to 0.544 um M7, 1.6 um M8 and 1.6 um M9 straps, and the M5 straps cross
the SRAMs' M4 supply pins. The same trial stopped every netlist check
(equivalence, gate simulation, power, crossings) at the netlist reader,
because register copies, SRAM clock drivers and scan-enable buffers had
the names of their own output nets. Those nets were renamed.

The verdict lines of run F1 are below.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 33 s
   PASS  placement    4 of 4 items passed, 39 s
   PASS  crossings    3 of 3 items passed, 70 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  electrical   13 of 13 items passed, 93 s
   PASS  slack        36 of 36 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  lvs          7 of 7 items passed, 155 s
   PASS  routing      6 of 6 items passed, 217 s
   PASS  power        3 of 3 items passed, 279 s
   PASS  clocks       10 of 10 items passed, 282 s
   PASS  gatesim      24 of 24 items passed, 296 s
   PASS  rtl          7 of 7 items passed, 396 s
   PASS  ir           2 of 2 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 426 s
   PASS  drc          3 of 3 items passed, 456 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS kalonji_occ: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The main figures are listed below, before (trial on run B2) and after.

==========================  =====================  =====================
Figure                      Trial on B2            F1
==========================  =====================  =====================
Setup slack, func, SS       +53.7 ps               +33.8 ps
Hold slack, func, FF        +6.1 ps                +8.7 ps
Hold slack, shift           -43.7 ps (rst_n)       +8.7 ps
DRC markers judged          1,944 (M7.W.2)         0
Ports without a buffer      11                     0
Placed cells                42,022                 34,480
Hold buffers                about 11,400           4,428
Clock skew, slew            not read               43.4 ps, 32.4 ps
Power, workload             not run                70.6 mW
Static IR drop              not run                1.07% (7.5 mV)
==========================  =====================  =====================

Notes that the run printed: paths touching the SRAMs are estimates,
since their timing views are typical only. The DRC deck ran on 71 of the
die's 352 windows, and 42,665 markers lie in 12 rules that stock blocks
also break, which it does not judge. The SRAMs are black boxes of their
LEF pins in DRC and LVS, and ASAP7 has no LVS deck, so the GDS metal was
traced to the cells' pins. The rtl check rests on random cycles for 160
of its 30,676 compare points. Equivalence and RTL comparison hold
scan_en at 0, and the scan outputs are not compared there. The scan
shift simulation covers them.
