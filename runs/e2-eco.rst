.. ==================================================================
.. e2-eco.rst   Release 1.1 as a functional ECO on release 1.0
.. ==================================================================

=============================================
Run E2: functional ECO for the tie label rule
=============================================

Release 1.1 labels a block normal when MARGIN is 0 and P_bg equals F_bg
(Kalonji-OCC interface, section 5.5). The change was made on the final
database of release 1.0 and kept its pins, outline, clock tree and
placement. Release 1.0 has no spare cells, so this is a base-layer ECO:
new cells are placed in sites that the old cones and the fill freed,
and the masks of every layer change.

The run was made with ``make eco-signoff`` on the build of run F2's
layout at commit 89d786a, then repeated with the recording of the
sign-off figures. The flow steps and their times are listed below.

==============================  ================================================  ========
Step                            What it does                                      Time
==============================  ================================================  ========
Patched copy                    The patch in ``eco/`` applied to a copy of the    under 1 s
                                RTL, model, testbench, cases and design.json
Synthesis                       Frozen script and settings on the patched RTL     4 s
Netlist comparison              Paired proof of the new netlist against 1.0's:    2 s
                                not equivalent at exactly two registers
Cones and patch                 Fan-in cones of those registers in both           1 s
                                netlists; proof that 1.0's netlist with the new
                                cones in place equals the new netlist
ECO stage                       New cells and nets on the 1.0 final database,     5.4 s
                                sweep, placement, incremental routing, fill
GDS and views                   As for release 1.0                                about 1 min
Sign-off                        ``signoff run signoff/kalonji_occ_eco.toml``      11 min
==============================  ================================================  ========

1 Cone comparison
=================

The checker's paired proof of the new synthesized netlist against
release 1.0's found 20,292 compare points and two that differ,
``u_classify.covered_match`` and ``u_classify.uncovered_match``. Synthesis
mapped much of the rest differently (28,082 cells against 28,105), but
every other register's next state was proved equal, so only these two
cones change. Their comparison, written before the first ECO run, is
listed below.

==============================  =========  =========  ======
Register                        Old cells  New cells  Leaves
==============================  =========  =========  ======
u_classify.covered_match        75         91         56
u_classify.uncovered_match      98         98         56
Both, shared cells once         132        144        56
==============================  =========  =========  ======

The two cones read the same 56 register bits in both netlists (P_bg,
F_bg, MATCH_MAX and MARGIN). 28 cells of the old cones also feed other
logic and stay, so 104 are left driving nothing. The new cones hold 12
more full adders, because the subtractions and the new strict
comparisons are mapped as carry chains. On the 1.0 layout the old cones
hold exactly the synthesized cells, with no repair buffer or size
change. With 168 new nets and 84 nets whose pins change, 252 nets must
be routed again.

The sign-off targets of the ECO were set from these figures before the
first run: cells added 144 to 158 (the new cones, plus one buffer for
every ten new nets should one be needed), cells removed at most 104,
cells moved 0, cells resized 0, and nets rerouted at most 504 (twice
the 252, for neighbours that the router moves).

2 ECO stage
===========

``flow/eco_apply.tcl`` reads 1.0's final database and the patch. Each new
cell reads its leaf register from the net that the old cones read it
from, so no register copy loses its loads. The two registers' D pins
move to the new cones, and old cone cells are swept while any drives
nothing. The new cells start at the mean position of the cells that
they join and are legalized with every start cell locked. Every net
whose pins changed loses its wires and is routed again in an
incremental global and detailed route at four threads, which ended
with no violation after one repair pass. Fill is then placed again and
the supplies joined.

============================  ======  ======================================
Figure                        Value   Bound
============================  ======  ======================================
Cells added                   144     144 to 158
Cells removed                 104     at most 104
Cells resized                 0       at most 0
Start cells moved             0       at most 0
Nets rerouted (sign-off)      372     at most 504
Nets with changed pins        252     routed again by the stage
Routing violations            0
============================  ======  ======================================

The sign-off command counts 372 nets rerouted against the 252 that the
stage routed again, because the detailed router also moves some
untouched neighbours. The new cells lie between x = 164.6 and 175.4 um
and y = 10.0 and 15.7 um, where the old cones were.

3 Timing and sign-off
=====================

The worst slacks of the block did not move, and the changed registers
keep a wide margin. The figures before and after are listed below. The
block's figures are the sign-off command's. The register figures were
read with the project's timer on the sign-off parasitics, in mode func.

=====================================  ===========  ===========
Figure                                 Release 1.0  Release 1.1
=====================================  ===========  ===========
Setup at SS, block                     +64.1 ps     +64.1 ps
Hold at FF, block                      +8.6 ps      +8.6 ps
Setup at SS, covered_match             +197.3 ps    +219.8 ps
Setup at SS, uncovered_match           +244.4 ps    +75.0 ps
Hold at FF, covered_match              +37.5 ps     +39.9 ps
Hold at FF, uncovered_match            +30.5 ps     +37.5 ps
Placed cells                           34,742       34,782
Synthesized cells                      28,105       28,082
Wire length                            269,345 um   269,723 um
Power                                  70.568 mW    70.571 mW
Static IR drop                         1.12%        1.12%
=====================================  ===========  ===========

The new cone of ``uncovered_match`` is a chain of 11 full adders from a
``bg_sum`` register, and its setup margin fell by 169 ps. It stays above
the block's worst path.

The ECO configuration gave SIGNOFF PASS with 30 checks passed and
antenna, rebuilt, levels and record not applicable (the last because
this run wrote the figures). Its frozen check found no change of ports,
pins, pin order, outline or clock tree, and no placement change beyond
the 104 removed cells listed under its exceptions. Its bench ran the
patched runs, with coverage at 100% of lines and branches, 28 of 30
mutants and 20 of 20 control mutants caught (the two survivors of
release 1.0). The draw held no mutant in the new terms, so both faults,
each dropping one new term from the patched RTL, stand for one, and
both failed the bench. Draws at seeds 2 to 14 were run afterwards with
mutants alone (about 1.5 minutes each). All passed the bars, and seeds
9 and 13 drew mutants of the uncovered row's new term, which were
caught.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS kalonji_occ-eco: 30 passed; not applicable: antenna,
   rebuilt, levels, record

4 What failed on the way
========================

* The frozen check could not read 1.0's final database: its reader
  stopped on the newer schema that the layout tool writes (``incompatible
  database schema revision 0.139 > 0.129``). The frozen table now starts
  from 1.0's final DEF, which holds the same cells, places and pins.
* The netlist proofs were first refused, because the checker takes no
  path through a link and the build folder is one. The paths are now
  resolved before the call.
* The layer part of the floorplan check had never read a routed layout.
  On 1.0's final DEF it stopped on a database call that does not exist,
  and it counted fill in the utilization (93.2%). It now reads the wire
  layers from the DEF and leaves fill out (56.5% on both layouts).
* The first layer fault moved a supply stripe instead of a signal wire,
  so the DEF no longer read. The fault now changes a segment in the
  NETS section.

5 Not checked
=============

The ECO's timing repair was not needed and is not in the stage: a new
net that broke a slew, capacitance or hold limit would show only at
sign-off. The new cells fill about 11 x 6 um of the die, so the layout
picture of release 1.1 in the README (``make eco-picture``) differs from
release 1.0's only there.
