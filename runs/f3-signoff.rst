.. ==================================================================
.. f3-signoff.rst   Sign-off of releases 1.0 and 1.1 from a clean checkout
.. ==================================================================

==================================================
Run F3: both releases from a clean checkout
==================================================

``make signoff`` was run on a clean clone of commit 1554981 with an
empty build folder, on 15 cores, and ended with exit status 0 after
43 minutes. It built release 1.0 from its frozen sources, signed it off
and ran its own checks and reports, then made the release 1.1 ECO on
the database it had just built and signed that off in turn. Both
configurations gave SIGNOFF PASS, and the figures of release 1.0 equal
those of run F2.

.. code-block:: text

   SIGNOFF PASS kalonji_occ: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS kalonji_occ-eco: 31 passed; not applicable: antenna,
   rebuilt, levels

The ECO configuration's record check compared the run with the figures
of run E2 and passed, and its frozen, goals and faults checks gave the
lines below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       2 of 2 items passed
   figures: cells_added=144 cells_removed=104 cells_resized=0
   cells_moved=0 nets_rerouted=372

The main figures of the two releases are listed below.

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.1
==============================  ==================  ==================
Setup at SS                     +64.1 ps            +64.1 ps
Hold at FF (SS, TT)             +8.6 (+25.6,        +8.6 (+25.6,
                                +15.7) ps           +15.7) ps
Shift setup at SS               +6.649 ns           +6.648 ns
Clock skew, sign-off slew       37.7 ps, 38.3 ps    37.7 ps, 38.3 ps
Placed cells                    34,742              34,782
Synthesized cells               28,105              28,082
Power, static IR drop           70.57 mW, 1.12%     70.57 mW, 1.12%
Wire length                     269,345 um          269,723 um
DRC markers judged              0                   0
Coverage, lines and branches    100%, 100%          100%, 100%
Mutants, all and control        28/30, 20/20        28/30, 20/20
==============================  ==================  ==================

Every own check passed on both layouts, and every fault target of
release 1.0 failed its check as it must. Both routed netlists were
proved equal to their RTL in two steps with exit code 0. On release
1.1, the LEF equalled release 1.0's, the ECO stage took 4.7 s, and each
release's bench failed on the other release's netlist only in the
classify run, at the tie results (Kalonji-OCC verification, section
8.2).

.. code-block:: text

   check-fanout: PASS, 9701 registers, worst u_lane0.read_shift\[12\]$_DFF_P_ with 32 leaf loads
   check-vt: PASS, SLVT is 3.4% of 34782 cells
   check-clock-slew: PASS, every clock pin within 60 ps in all 6 runs
   eco-check-lef: PASS, the ECO's LEF equals release 1.0's
   eco-cross-1.1-bench: PASS, 12 runs as expected, 1 failing on results
   eco-cross-1.0-bench: PASS, 12 runs as expected, 1 failing on results

CI (``.ci/run``) was run on a clean clone of the same commit with an
empty home folder, while run F3 used the rest of the machine: 9 steps
passed and none failed, in 4 minutes 5 seconds.
