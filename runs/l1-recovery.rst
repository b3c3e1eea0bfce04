.. ==================================================================
.. l1-recovery.rst   Run L1, power and hold-buffer recovery, first runs
.. ==================================================================

====================================================
Run L1: release 1.2 recovery, first layouts (open)
====================================================

Release 1.2 is release 1.1's function laid out anew by the project's
stage scripts under ``FLOW_VARIANT=lp`` (``make lp-final``, build folder
``build/lp``), with release 1.0's outline, pins and abstract. Its
targets stand in ``signoff/kalonji_occ_lp.toml``. This record covers the
first session of the work. Run L1a used the stage scripts of commit
74760ec without the recovery block in the route stage; run L1b used
commit a82059b. The release is not signed off: the standard-cell power target is
missed (13.25 mW against 12.4), the hold-buffer bound is missed (2,630
against 2,200), and the whole sign-off run, the proofs and the own
checks have not been run on the 1.2 layout. Hold-buffer counts in this
record come from the global-route or final DEF by the rule of the
project's report, not from the report itself.

1 Baseline
==========

The release 1.1 baseline is the sign-off run of release 1.0 in F3
(release 1.1 differs by 40 cells). The standard-cell power at the
workload (TT) is 13.49 mW of the 70.57 mW. The other 57.07 mW are the
SRAMs: 30.0 mW that the specification states for the analysis and
27.1 mW that the SRAM timing view charges to their clock pins. By group,
from the sign-off power table (``make power-breakdown``):

=====================  =========  ==========  ===========  ==========
Group                  Cells      Internal    Switching    Total
=====================  =========  ==========  ===========  ==========
Registers              9,704      5.660 mW    0.970 mW     6.661 mW
Clock tree and gates   733        1.288 mW    1.724 mW     3.014 mW
Other logic            19,867     0.926 mW    2.233 mW     3.180 mW
Hold buffers           4,438      0.242 mW    0.395 mW     0.638 mW
=====================  =========  ==========  ===========  ==========

Leakage is 0.06 mW of the standard-cell power at TT, so a change of Vt
gains through the internal energy of the cells, not through leakage.
The clock pin of an RVT SDFHx1 draws about 6% less energy an edge than
the LVT one. Hold buffers by class (project report, F3): SRAM inputs
1,771, ports 913, register to register 1,293, scan 461.

Clock arrival by gate level on the F3 layout (``make clock-levels``):
every register is at gate level 0 or 1. Pairs under two different
gates span -22.1 to +24.9 ps of capture-minus-launch arrival at FF,
pairs under one gate -5.5 to +4.4 ps. The SRAMs of lanes 2 and 3 clock
3 to 9 ps after the registers that write them at SS.

2 Changes and their effect
==========================

Each change was judged at global route in a scratch folder, with the
hold buffers counted in the global-route DEF by the rule of the
project's report (HB cells and cells named hold<N>, classed by the
endpoints they serve). Setup is the global-route estimate at SS.

======================================================  =======  =====  =====  ======  =====  ========
Change                                                  Buffers  SRAM   Ports  Reg     Scan   Setup
======================================================  =======  =====  =====  ======  =====  ========
1.0 flow on the 1.1 netlist, with spare cells            4,561   1,997    893   1,180    491   +29.1
Hold repair with HB2 to HB4 only                         3,885   1,671    758   1,020    436   +29.0
SRAM feed one level higher (4 above the leaf)            3,199   1,093    616   1,058    432   +18.0
SRAM feed from the clock root                            2,876     503    723   1,210    440   +39.9
Tree with a skew bound of 15 ps                          3,448     835  1,095   1,119    399   +19.9
SRAM feed chosen by arrival, hold repaired once          2,439     240    731   1,039    429   +33.6
Scan chains by clock leaf, leaves by mean x              2,712     226    732   1,128    626   +36.4
Scan chains by clock leaf, leaves in tree order          2,329     237    771   1,104    217   +32.8
Same, hold margin 8 ps on the global routes             2,362     239    810   1,119    194   +32.8
Same, hold margin 6 ps on the global routes             2,343     239    829   1,085    190   +32.8
Same, HB3 and HB4 only                                  2,391     326    791   1,070    204   +32.8
======================================================  =======  =====  =====  ======  =====  ========

The SRAM paths keep over 450 ps of setup slack both ways, since read
data comes 218 ps after the edge, so the SRAM clock can move well ahead
of the registers. A feed from the root reaches the far lanes through six
repeaters and comes late there. The feed is now chosen, for each lane,
as the free-clock buffer whose arrival plus 0.6 ps a micron to the SRAMs
is earliest.

Ordering each chain by leaf cut the links between leaves from 2,521 to
879, but with the leaves sorted by x a link mostly joined two far
branches, and the scan buffers rose to 626. Numbered in the order of the
tree, neighbouring leaves share a buffer and the scan buffers fell to
217. A bound of 15 ps on the tree's skew moved the SRAM and port
endpoints against each other and added 114 clock buffers. Hold margins
and the choice of HB cell left the count within noise, since most
endpoints miss hold outright on the global routes.

Of the 1,104 register-to-register buffers, 786 sit on paths straight
from one register to another under a different leaf, 306 of them from
the lane input buffers of ``u_fill_in`` to the lanes' write registers.

3 Sign-off figures of the first layout
======================================

The layout of the last row above went through detailed routing and
``signoff run --only slack,power,placement`` (scratch run L1a, before
the power recovery stage was added):

===========================  ===============  =============  ========
Figure                       Release 1.1      L1a            Target
===========================  ===============  =============  ========
Standard-cell power          13.50 mW         13.53 mW       12.4
Cell area                    5,962.8 um2      5,840.2 um2    5,962
Setup at SS                  +64.1 ps         +44.0 ps       +25
Hold at FF                   +8.6 ps          +9.1 ps        +5
Hold buffers                 4,438            2,329          2,200
===========================  ===============  =============  ========

The hold buffers fell by 2,109, which saved 0.25 mW, but other logic
drew 0.27 mW more (switching 2.53 mW against 2.23), so the standard-cell
power did not move. The cause of the rise was not found in this run.

4 Power recovery
================

The route stage of release 1.2 then frees RVT and the small drive
strengths after hold repair on the global routes, runs the timer's
power recovery with 20 ps of setup margin (logic kept as mapped), and
swaps every register whose paths keep twice that margin to its RVT
twin. On the global routes this gave 11,617 RVT cells with 9,564 RVT
registers, SLVT at 2,624 cells, setup +33.8 ps and 2,630 hold buffers.
The routed layout went through the same partial sign-off (scratch run
L1b, at commit a82059b):

===========================  ===============  =============  =============  ========
Figure                       Release 1.1      L1a            L1b            Target
===========================  ===============  =============  =============  ========
Standard-cell power          13.50 mW         13.53 mW       13.25 mW       12.4
Registers                    6.66 mW          6.68 mW        6.38 mW
Clock tree and gates         3.01 mW          3.02 mW        3.00 mW
Other logic                  3.18 mW          3.45 mW        3.45 mW
Hold buffers                 0.64 mW          0.39 mW        0.43 mW
Cell area                    5,962.8 um2      5,840.2 um2    5,867.0 um2    5,962
Setup at SS                  +64.1 ps         +44.0 ps       +45.0 ps       +25
Hold at FF                   +8.6 ps          +9.1 ps        +8.4 ps        +5
Hold buffers                 4,438            2,329          2,630          2,200
===========================  ===============  =============  =============  ========

The RVT registers saved 0.30 mW, as the Liberty energies foretold. The
standard-cell power stays 0.85 mW above its target. The largest lead
left is the 0.27 mW more that other logic draws than in release 1.1,
whose cause was not found, then the clock tree (3.0 mW, untouched so
far) and the 1,383 register-to-register hold buffers of L1b.

5 What failed or went unchecked
===============================

* The first recovery layout stopped at the fill stage, because fill had
  no RVT filler; the fill list of release 1.2 now holds them.
* A mass swap of registers by the slack read before the swap took the
  global-route setup slack to +10.6 ps, since swapped registers meet on
  one path. Setup repair with the 20 ps margin follows the swap.
* Not run on the 1.2 layout: the whole sign-off run, the proofs of the
  routed netlist, the own checks and the release bars. The own checks'
  support for RVT cells and spare cells is not committed.
