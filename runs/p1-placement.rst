.. ==================================================================
.. p1-placement.rst   First placement of the full design
.. ==================================================================

============================
Run P1: first placement
============================

The floorplan, pins, power grid, taps, scan swap, global placement,
scan stitching and detailed placement with repair ran on the full
netlist at commit 6cf71d7, in about 21 seconds from the netlist.

The outline follows from the synthesized cell area with scan flops
(5,264.6 um2) and the SRAM area (11,938.1 um2) at 54% utilization and
1.4:1, as derived in the plan. The core is 211.194 x 150.930 um, and the
SRAM row of 190.08 um leaves 10.56 um at each end.

Placed timing met with room, with ideal clocks. The worst endpoints are
listed below.

=====================================  ==================================  ========
Start                                  End                                 Slack
=====================================  ==================================  ========
u_vfilter0.first_inner[32]             u_vfilter0.second_sum[58]           66.0 ps
u_offset.phase_product[3][3]           u_offset.whole[3][3][7]             68.0 ps
u_hfilter0.h_pass[1]_copy5             u_vfilter0.first_middle[15]         68.5 ps
u_vfilter2.first_inner[16]             u_vfilter2.second_sum[39]           74.7 ps
u_hfilter3.h_pass[3]_copy2             u_vfilter3.first_inner[30]          75.1 ps
=====================================  ==================================  ========

The placement stage cloned 345 registers from placed positions, so
that each copy drives at most 32 leaf loads. The largest were the fill
skid buffer's read pointer (537 loads, 31 copies) and the horizontal
filters' pass registers (about 150 loads, 7 copies each). SLVT was 3.9%
of cells. Cell density in the four lane channels was 37%, 41%, 40% and
29%, and the routing estimate showed no overflow.

The own fanout check on this DEF failed at first with 139 registers
over 32 loads, because the placement stage had counted an inverter as
one load. After the stage counted through inverters, the check passed
with 32 as the worst count. The equivalence proof of the placed netlist
did not finish in 30 minutes, since the prover does not pair the
register copies with their originals. The netlist before cloning was
proved equal to the RTL in about 90 seconds.
