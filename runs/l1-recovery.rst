.. ==================================================================
.. l1-recovery.rst   Runs L1 to L3, power and hold-buffer recovery
.. ==================================================================

==============================================================
Runs L1 to L3: release 1.2, power and hold-buffer recovery
==============================================================

Release 1.2 is release 1.1's function laid out anew by the project's
stage scripts under ``FLOW_VARIANT=lp`` (``make lp-final``, build folder
``build/lp``), with release 1.0's outline, pins and abstract. Its
targets stand in ``signoff/kalonji_occ_lp.toml``. Run L1a used the stage
scripts of commit 74760ec without the recovery block in the route
stage; run L1b used commit a82059b; run L2 the hold repair after the
recovery without a power test; run L3 commit 8fba888, the recovery
priced by the workload's power. Each went through detailed routing and
``signoff run --only slack,power,placement``. The sign-off of the
release itself is run F5 (its own record). Hold-buffer counts of the
trials come from the global-route or final DEF by the rule of the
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
power did not move. Split by cell names, the rise lies in the
synthesized logic (+0.13 mW of switching: the patched sources were
synthesized and placed anew), in the port input cells (+0.09 mW, 350
cells against 253) and in the cells of the later repairs, while the
buffers of setup repair drew 0.16 mW less. It was not traced further.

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
timer's recovery itself changed no cell: its table in the route log
ends with the pass taken back, since it priced area alone and a change
of Vt saves none. The Vt changes of L1b came from the register swap and
the setup repair after it. The hold repair that followed the recovery
left 2,630 hold buffers, against 2,329 in L1a.

5 Hold repair after the recovery, and the recovery priced by power
==================================================================

Run L2 moved the hold repair of the global routes behind the recovery,
so that hold is repaired once on the cells that the recovery chose, and
let every register with 40 ps in hand become the RVT SDFHx1 (smaller
drives too). Run L3 then gave the recovery a power test: the ports of
the patched bench's workload run, written as a VCD (``make
lp-power-test``), which the timer replays through the netlist to price
each repair by power. Setup is first repaired to the recovery's 20 ps
margin, so that the recovery starts above it. In L3 the recovery
changed 17,602 cells, the route log's table ends with +20.3 ps, and
the global routes held 21,771 RVT cells.

===========================  =============  =============  =============  ========
Figure                       L1b            L2             L3             Target
===========================  =============  =============  =============  ========
Standard-cell power          13.25 mW       13.09 mW       12.75 mW       12.4
Registers (sequential)       6.38 mW        6.35 mW        6.27 mW
Clock tree and gates         3.00 mW        3.00 mW        2.99 mW
Combinational                3.88 mW        3.74 mW        3.49 mW
Cell area                    5,867.0 um2    5,783 um2      5,730.4 um2    5,962
Setup at SS                  +45.0 ps       +37.8 ps       +37.2 ps       +25
Hold at FF                   +8.4 ps        +6.4 ps        +7.1 ps        +5
Hold buffers, global route   2,630          1,808          1,885          2,200
===========================  =============  =============  =============  ========

The groups are the sign-off power figures (clock, sequential and
combinational, hold buffers among the combinational cells). By class,
the hold buffers of L2 on the global routes were 795 register to
register, 679 port, 222 SRAM and 112 scan. L3 is repeatable: the same
commit in the project's build folder gave the same figures to the last
digit.

6 Trials not kept
=================

Each was judged at global route, and the last three also by the same
partial sign-off.

======================================================  =======  =============================================
Trial                                                   Buffers  Result
======================================================  =======  =============================================
L2 with the clock tree built of RVT buffers             2,881    710 clock buffers, skew 45.1 ps against
                                                                 566 and 22.1 ps
L2 with the four clock gates of the input-port          1,902    port buffers 679 to 320, register to
registers one buffer higher in the tree                          register 795 to 1,444: those registers
                                                                 launch into the lane buffers
The same for the vector FIFO's two gates alone          2,170    port 869, register to register 933
L3 with the register leaf buffers swapped to RVT        2,502    hold slack +2.6 ps left on the global
                                                                 routes
L3 with a recovery margin of 12 ps                      1,880    12.75 mW, setup +28.9 ps, hold +5.3 ps
L3 with the power test in placement as well             2,219    12.69 mW, setup +34.0 ps, hold +10.7 ps
L3 with the timer's option to spend slack beyond its    2,416    skew 27.5 ps
target, from placement on
======================================================  =======  =============================================

In a trial with the power test in placement, the setup repair before
the recovery left 17.8 ps on the global routes, below the 20 ps margin,
and the recovery was taken back whole. The route stage now repairs
setup to the margin first.

7 What limits the power
=======================

The standard-cell power of L3 is 12.75 mW, 0.35 mW above the target:
6.27 mW in the 9,689 scan registers, 2.99 mW in the clock tree and its
gates, and 3.49 mW in the other logic and the hold buffers. Two bounds
were read on the L1b layout, with the sign-off's own activity, by
changing cells in the timer and reading the power again:

* every logic cell other than registers, clock gates and clock buffers
  made RVT, timing aside: 0.27 mW less;
* every register's D input held still: 0.87 mW less. The registers
  whose D input moves most are the skid entries of ``u_fill_in`` (the
  ``fill_data`` port), the lane input buffers behind them and the read
  pairs of the four lanes, 62% of all D transitions, each moving two to
  four times as often as its output while its clock gate is mostly
  shut.

9,405 of the 9,689 registers already sit behind a clock gate, and those
gates are open 0% to 55% of the cycles. The remaining power thus lies
in data that moves into closed registers and in the clock tree, which
none of the trials above made cheaper. Holding those inputs still would need gating of the
data in the RTL, which release 1.2 does not change.

That fix, the one that acts on the cause, was not tried in any of the
three attempts. It changes the RTL of the skid entries, lane input
buffers and read pairs, so it needs a new synthesis, layout and
sign-off of the function, while release 1.2 lays out release 1.1's RTL
unchanged and release 1.3 may change metal alone. The gating would also
add terms that no port can see, whose mutants no test could kill. The
power target therefore stays open with this cause.

8 What failed or went unchecked
===============================

* The first recovery layout stopped at the fill stage, because fill had
  no RVT filler; the fill list of release 1.2 now holds them.
* A mass swap of registers by the slack read before the swap took the
  global-route setup slack to +10.6 ps, since swapped registers meet on
  one path. Setup repair with the 20 ps margin follows the swap.
* Left to the recovery, 106 of the 123 output port drivers became
  HB2xp67 delay cells, and the views' output transitions at the largest
  load rose from 626 to 810 ps. The route stage now holds those drivers
  through the recovery and its repairs; with them held, the partial
  sign-off read 12.74 mW, setup +38.0 ps, hold +5.3 ps and 1,771 hold
  buffers.
* The abstract of release 1.2 obstructed the RVT implant layers too, so
  its LEF differed from release 1.0's; this was found only by the LEF
  comparison at the end of run F4, and the views stage now takes those
  two obstructions out.
* Run F4 failed for an order of work: the hold-buffer bound's fault run
  reads release 1.0's report, which the chain beside it had not yet
  written (run record F4 and F5).

9 Final figures
===============

Run F5, ``make signoff`` on a clean checkout with an empty build folder,
gave these figures for release 1.2 (the layout of the last commit above,
the same figures to the last digit as the partial sign-off):

===========================  ===============  ============  ========  ======
Figure                       Release 1.1      Release 1.2   Target    Met
===========================  ===============  ============  ========  ======
Standard-cell power          13.50 mW         12.74 mW      12.4      no
Registers (sequential)       6.66 mW          6.27 mW
Clock tree and gates         3.01 mW          2.99 mW
Combinational                3.82 mW          3.48 mW
Cell area                    5,962.8 um2      5,732.6 um2   5,962     yes
Setup at SS                  +64.1 ps         +38.0 ps      +25       yes
Hold at FF                   +8.6 ps          +5.3 ps       +5        yes
Hold buffers                 4,438            1,771         2,200     yes
Placed cells                 34,782           32,593
===========================  ===============  ============  ========  ======

Hold buffers by class (project report on the routed layout): SRAM
inputs 222, scan 77, ports 760, register to register 712, against
1,771, 461, 913 and 1,293 in release 1.1. The SRAMs now clock 33 to 137
ps ahead of the registers that write them (FF and SS), and their inputs
need one buffer each at most.

Skew by clock-gate level on the routed layout (``make clock-levels``,
capture less launch arrival of registers that exchange data):

==========================  ========  ==================  ==================
Level pair                  Pairs     SS min, mean, max   FF min, mean, max
==========================  ========  ==================  ==================
0-0                         2,626     -6.6, -0.1, +8.3    -6.3, -0.5, +7.8
0-1                         4,108     -11.3, -1.9, +10.7  -7.1, +0.1, +13.4
1-0                         493       -10.8, -1.0, +13.0  -9.1, -1.4, +8.7
1-1, different gates        70,230    -17.7, -0.0, +15.1  -11.6, -0.5, +13.0
1-1, same gate              2,085     -6.9, -0.0, +7.2    -5.4, -0.0, +5.7
==========================  ========  ==================  ==================

Every mean lies within the plan's +-10 ps, every pair within +-30 ps at
SS and +-20 ps at FF, against -28.3 to +31.1 ps at SS on the release 1.0
layout of run F3. The standard-cell power target stays open (section
7); every other target is met.

