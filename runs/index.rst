.. ==================================================================
.. index.rst   Table of layout and synthesis runs
.. ==================================================================

=====================
Kalonji-OCC run table
=====================

Every run that decided something is listed below, failed ones too, with
a record of its own. Timing is at SS (0.63 V, 100 C) with 5% OCV and
28 ps of setup uncertainty, hold at FF with 8 ps. Cell counts leave out
fill, taps and the nine SRAMs. Figures that rest on the typical-only
SRAM timing view are estimates.

=====  ==========================  ============  ========  ======  ========  ========  =====  ===========
Run    Stage reached               Commit        WNS (ps)  TNS     Hold      Overflow  DRC    Cells
=====  ==========================  ============  ========  ======  ========  ========  =====  ===========
S1     Synthesis, FILTER_COLS 4/3  3b297ba       +2 est.   0       n/a       n/a       n/a    28,114 /
                                                                                              26,351
P1     Detailed placement          6cf71d7       +66.0     0       n/a       0 (est.)  n/a    about 29,000
B1     Fixed-metal check before    trial flow    n/a       n/a     n/a       n/a       3,817  n/a
       routing (failed)
B2     Detailed route, ECO         trial flow    +53.7     0       +6.1 FF   0         0      42,022
F1     Sign-off PASS               dbbfc70       +33.8     0       +8.7 FF   0         0      34,480
E1     Proof of the layout         bef6997       n/a       n/a     n/a       n/a       n/a    n/a
       netlists, 20 attempts
F2     Sign-off PASS, clean        50fac53       +64.1     0       +8.6 FF   0         0      34,742
       checkout, SRAM clock
       repeaters
R1     Release bars, SIGNOFF       50fac53       +64.1     0       +8.6 FF   0         0      34,742
       PASS
E2     Release 1.1 ECO on F2's     89d786a       +64.1     0       +8.6 FF   0         0      34,782
       layout, SIGNOFF PASS
F3     Both releases, clean        1554981       +64.1     0       +8.6 FF   0         0      34,742 /
       checkout, SIGNOFF PASS                                                                 34,782
       twice
R2     Release bars on 1.1,        1554981       +64.1     0       +8.6 FF   0         0      34,782
       SIGNOFF PASS
L1a    Release 1.2 first layout,   uncommitted   +44.0     0       +9.1 FF   0         n/a    n/a
       slack, power and
       placement only, before
       the recovery stage (open)
L1b    Release 1.2 with power      a82059b       +45.0     0       +8.4 FF   0         n/a    33,375
       recovery, partial (open)
L2     Release 1.2, hold repair    uncommitted   +37.8     0       +6.4 FF   0         n/a    n/a
       after the recovery,
       partial (open)
L3     Release 1.2, recovery       8fba888       +37.2     0       +7.1 FF   0         n/a    n/a
       priced by the workload's
       power, partial (open)
F4     Three releases, clean       880d671       +64.1 /   0       +8.6 /    0         0      34,742 /
       checkout; stopped: 1.2                    +38.0             +5.3 FF                    32,593
       checks ran before 1.0's
       results (failed)
F5     Three releases, clean       8d4c5cd       +64.1 /   0       +8.6 /    0         0      34,742 /
       checkout: PASS, PASS,                     +38.0             +5.3 FF                    34,782 /
       OPEN on 1.2's power                                                                    32,593
R3     Release bars on 1.2,        8d4c5cd       +38.0     0       +5.3 FF   0         0      32,593
       SIGNOFF FAIL on its power
       goal
E3     Release 1.3 metal-only      c4e9f09       +38.0     0       +5.3 FF   0         0      32,593
       ECO on F5's 1.2 layout,
       SIGNOFF PASS
F7     Four releases, clean        38a1fde       +64.1 /   0       +8.6 /    0         0      34,742 /
       checkout: PASS, PASS,                     +38.0             +5.3 FF                    34,782 /
       OPEN on 1.2's power, PASS                                                              32,593 /
                                                                                              32,593
R4     Release bars on 1.3,        38a1fde       +38.0     0       +5.3 FF   0         0      32,593
       SIGNOFF PASS
D1a    Release 1.4 first layout:   10b3c06       +38.4     n/a     +11.1 FF  n/a       n/a    n/a
       skid buffer and lane
       buffers held; power goal
       missed (not kept)
D1b    Release 1.4, skid buffer    uncommitted   n/a       n/a     n/a       n/a       n/a    n/a
       alone: proof, gate
       simulation and power
       failed on a scan re-stitch
       fault
D1c    Release 1.4 with the        uncommitted   +36.6     n/a     +6.8 FF   n/a       n/a    n/a
       re-stitch fixed:
       electrical failed on 4
       clock gates' SE slew
D1d    D1c with a placement        uncommitted   n/a       n/a     +4.6 FF   n/a       n/a    n/a
       region for the fill input
       (not kept)
F8     Five releases, clean        6ac0a82       +64.1 /   0       +8.6 /    0         0      34,742 /
       checkout: PASS, PASS,                     +38.0 /           +5.3 /                     34,782 /
       OPEN on 1.2's power, PASS,                +36.7             +6.7 FF                    32,593 /
       PASS                                                                                   32,593 /
                                                                                              32,884
R5     Release bars on 1.4,        6ac0a82       +36.7     0       +6.7 FF   0         0      32,884
       SIGNOFF PASS
G1a    Release 1.5, release 1.4's  7605ee5       +25.7     0       +7.8 FF   0         0      34,004
       flow at 800 ps: every goal
       met (not kept)
G1b    G1a with registers left     uncommitted   +29.5     0       +6.4 FF   n/a       n/a    34,668
       LVT: power goal missed
G1c    G1a with synthesis at high  uncommitted   +10.9     0       +10.1 FF  n/a       n/a    33,041
       effort: setup goal missed
G1d    G1a with SLVT barred in     uncommitted   +25.1     0       +9.6 FF   n/a       n/a    34,786
       synthesis and repair
G1e    G1a with SLVT barred in     2437264       +25.1     0       +10.0 FF  0         0      34,585
       synthesis alone: release
       1.5
F9     Six releases, clean         fdfdfa8       +64.1 /   0       +8.6 /    0         0      as F10
       checkout: every verdict as                +38.0 /           +5.3 /
       in F10; stopped on the                    +36.7 /           +6.7 /
       path-class report's fault                 +25.1             +10.0 FF
F10    Six releases, clean         ff72d95       +64.1 /   0       +8.6 /    0         0      34,742 /
       checkout: PASS, PASS,                     +38.0 /           +5.3 /                     34,782 /
       OPEN on 1.2's power, PASS,                +36.7 /           +6.7 /                     32,593 /
       PASS, PASS                                +25.1             +10.0 FF                   32,593 /
                                                                                              32,884 /
                                                                                              34,585
R6     Release bars on 1.5,        ff72d95       +25.1     0       +10.0 FF  0         0      34,585
       SIGNOFF PASS
H1a    Release 1.6, release 1.4's  df9cb07       +42.5     0       +9.9 FF   0         0      32,604
       flow on the turned
       outline: power 12.61 mW
       (open)
H1b    H1a with the landing gate   f553400       +49.0     0       +4.1 FF   0         0      32,489
       one size up: hold and
       power open
H1c    H1b at placement density    f553400       +34.3     0       +10.3 FF  0         0      32,609
       0.90: power 12.46 mW
       (open)
H1d    H1c with leaf clusters of   4d767a4       +35.9     0       +10.4 FF  0         0      32,448
       32 in 80 um: all goals met
H1e    H1d with the Vt recovery:   0b1b9b3       +35.9     0       +10.8 FF  0         0      32,448
       release 1.6
H1f    H1e with the landing gate   ce216ec       +35.3     0       +1.2 FF   0         0      32,447
       on the net above (not
       kept)
F11    Seven releases, clean       d86a821       +64.1 /   0       +8.6 /    0         0      34,742 /
       checkout: PASS, PASS,                     +38.0 /           +5.3 /                     34,782 /
       OPEN on 1.2's power, PASS,                +36.7 /           +6.7 /                     32,593 /
       PASS, PASS, PASS (a first                 +25.1 /           +10.0 /                    32,593 /
       try at c9cd766 ran out of                 +35.9             +10.8 FF                   32,884 /
       memory)                                                                                34,585 /
                                                                                              32,448
R7     Release bars on 1.6,        d86a821       +35.9     0       +10.8 FF  0         0      32,448
       SIGNOFF PASS
J1a    Release 1.7, release 1.4's  ff8b20e       +30.8     0       +10.7 FF  0         0      32,737
       flow on the one-SRAM
       floorplan: all goals met
F12    Eight releases, clean       9fba26e       +64.1 /   0       +8.6 /    0         0      34,742 /
       checkout: PASS, PASS,                     +38.0 /           +5.3 /                     34,782 /
       OPEN on 1.2's power, PASS,                +36.7 /           +6.7 /                     32,593 /
       PASS, PASS, PASS, PASS                    +25.1 /           +10.0 /                    32,593 /
                                                 +35.9 /           +10.8 /                    32,884 /
                                                 +30.8             +10.7 FF                   34,585 /
                                                                                              32,448 /
                                                                                              32,737
R8     Release bars on 1.7,        9fba26e       +30.8     0       +10.7 FF  0         0      32,737
       SIGNOFF PASS
K1f    Release 1.8, gated SRAM     ce80958       +34.3     0       +10.1 FF  0         0      32,765
       clocks on release 1.7's
       floorplan, first full
       layout: cell power and
       area goals missed, runs
       K1a to K1n
K1y    Release 1.8, K1f with the   ba0bcea       +39.7     0       +9.5 FF   0         0      32,611
       logic Vt rule in the route
       stage: every goal met,
       SIGNOFF PASS (the
       release), runs K1o to K1x
K2     Faults run of release       1769829       n/a       n/a     n/a       n/a       n/a    n/a
       1.7's configuration: 13 of
       13 faults caught, eleven
       of the new logic, twelve
       by the bench and one by
       the own test
       m256-straddle-rate
F13    Nine releases, clean        68071f1       +64.1 /   0       +8.6 /    0         0      34,742 /
       checkout: PASS, PASS,                     +38.0 /           +5.3 /                     34,782 /
       OPEN on 1.2's power, PASS,                +36.7 /           +6.7 /                     32,593 /
       PASS, PASS, PASS, PASS,                   +25.1 /           +10.0 /                    32,593 /
       PASS                                      +35.9 /           +10.8 /                    32,884 /
                                                 +30.8 /           +10.7 /                    34,585 /
                                                 +39.7             +9.5 FF                    32,448 /
                                                                                              32,737 /
                                                                                              32,611
R9     Release bars on 1.8,        68071f1       +39.7     0       +9.5 FF   0         0      32,611
       SIGNOFF PASS
M0     Release 1.4 laid out again  ccf09f4       +36.7     0       +6.7 FF   0         0      32,884
       with its database saved
       before hold repair, final
       DEF equal to F13's: the
       SRAM-input reference
M1a    Release 1.9, gated SRAM     ccf09f4       +41.2     0       +9.5 FF   0         0      33,168
       clocks on release 1.4,
       first full layout:
       standard-cell power goal
       missed (12.438 mW)
M1b    Release 1.9, M1a with the   ee38872       +36.4     0       +9.0 FF   0         0      32,995
       logic Vt rule in the route
       stage: every goal met,
       SIGNOFF PASS (the release)
M1c    M1b's route stage with the  uncommitted   +28.8     0       +10.9 FF  n/a       n/a    n/a
       first setup repair on         (scratch)   est.              est.
       failing paths alone: the
       power recovery still
       changes no cell
F14    Ten releases, clean         544b8ab       +64.1 /   0       +8.6 /    0         0      34,742 /
       checkout: PASS, PASS,                     +38.0 /           +5.3 /                     34,782 /
       OPEN on 1.2's power, PASS,                +36.7 /           +6.7 /                     32,593 /
       PASS, PASS, PASS, PASS,                   +25.1 /           +10.0 /                    32,593 /
       PASS, PASS                                +35.9 /           +10.8 /                    32,884 /
                                                 +30.8 /           +10.7 /                    34,585 /
                                                 +39.7 /           +9.5 /                     32,448 /
                                                 +36.4             +9.0 FF                    32,737 /
                                                                                              32,611 /
                                                                                              32,995
R10    Release bars on 1.9,        544b8ab       +36.4     0       +9.0 FF   0         0      32,995
       SIGNOFF PASS
F15    Ten releases, clean         18fd867       as F14    0       as F14    0         0      as F14
       checkout, after the CI
       targets changed the make
       files: verdicts and final
       DEFs equal to F14's
C1     CI with the proof of the    217df50       n/a       n/a     n/a       n/a       n/a    n/a
       placed netlist and early
       sign-off for releases 1.2
       and 1.6 to 1.9: 21 steps
       passed in 11 min 42 s
T1     Port timing cases on the    3444cfa       n/a       n/a     n/a       n/a       n/a    n/a
       RTL of every release: the
       interface's figures for
       block issue, buffer wait,
       barriers and packets
=====  ==========================  ============  ========  ======  ========  ========  =====  ===========

The records are:

* ``s1-synthesis.rst``: cell counts per unit and the choice of FILTER_COLS.
* ``p1-placement.rst``: the first placement of the full design.
* ``b1-b2-back-end-trial.rst``: the first clock tree and route, and the
  floorplan faults that stopped it.
* ``f1-signoff.rst``: the routed block and the whole sign-off run.
* ``e1-equivalence.rst``: why the register copies of the layout netlists
  do not pair with the RTL, and the two-step proof.
* ``f2-signoff.rst``: the closing sign-off run from a clean checkout,
  with the clock slew repair, the worst paths and the hold buffers.
* ``r1-release.rst``: the sign-off command's release bars on run F2.
* ``e2-eco.rst``: release 1.1 as a functional ECO on the layout of
  release 1.0, with the cone comparison and the ECO's targets.
* ``f3-signoff.rst``: both releases signed off by one ``make signoff``
  from a clean checkout.
* ``r2-release.rst``: the sign-off command's release bars on the
  release 1.1 layout of run F3.
* ``l1-recovery.rst``: runs L1 to L3 of the release 1.2 recovery, the
  trials not kept, what limits the power, and the final figures.
* ``f5-signoff.rst``: runs F4 and F5, the three releases signed off by
  one ``make signoff`` from a clean checkout.
* ``r3-release.rst``: the sign-off command's release bars on the
  release 1.2 layout of run F5.
* ``e3-metal-eco.rst``: release 1.3 as a metal-only ECO on release
  1.2's spare cells, with the changed nets, paths and masks.
* ``f7-signoff.rst``: run F7, the four releases from a clean checkout,
  and the run F6 that it replaced.
* ``r4-release.rst``: the sign-off command's release bars on the
  release 1.3 layout of run F7.
* ``d1-data-hold.rst``: release 1.4, the skid buffer's data held still
  at its clock gates, with transitions and power by group against
  release 1.2, the gather paths and runs D1a to D1d.
* ``f8-signoff.rst``: run F8, the five releases from a clean checkout.
* ``r5-release.rst``: the sign-off command's release bars on the
  release 1.4 layout of run F8.
* ``g1-speed-grade.rst``: release 1.5, the 1.25 GHz grade, with the
  path classes at 800 ps, runs G1a to G1e, the Vt by path class, the
  power against release 1.4 and the worst paths.
* ``f10-signoff.rst``: run F10, the six releases from a clean checkout,
  and the run F9 that it replaced.
* ``r6-release.rst``: the sign-off command's release bars on the
  release 1.5 layout of run F10.
* ``f11-signoff.rst``: run F11, the seven releases from a clean
  checkout, and its first try that ran out of memory.
* ``r7-release.rst``: the sign-off command's release bars on the
  release 1.6 layout of run F11.
* ``h1-east.rst``: release 1.6, the east-facing derivative, with the
  floorplan, runs H1a to H1f, power and wire against release 1.4, the
  skid-buffer class, the trace of release 1.5's SLVT and port hold
  buffers, and the worst paths.
* ``j1-m256.rst``: release 1.7, one SRAM a window, with both forms of
  the RTL at synthesis, the two SRAM arrangements at global route, run
  J1a against release 1.4, the hold deficit by class before repair,
  throughput, power, wire and IR drop, and the worst paths.
* ``f13-signoff.rst``: run F13, the nine releases from a clean
  checkout, and CI beside it.
* ``r9-release.rst``: run R9, the release bars on the release 1.8
  layout of run F13.
* ``f12-signoff.rst``: run F12, the eight releases from a clean
  checkout.
* ``r8-release.rst``: the sign-off command's release bars on the
  release 1.7 layout of run F12.
* ``k1-gated.rst``: release 1.8, gated SRAM clocks, with the predicted
  saving, runs K1a to K1y, the power recovery taken back on release
  1.8's database and the logic Vt rule that replaced it, the SRAM-input
  hold class before repair against release 1.7's, the clock feeds,
  run K1y against K1f and release 1.7 with power by group and by SRAM,
  the clock-pin activity and the worst paths.
* ``f14-signoff.rst``: run F14, the ten releases from a clean
  checkout, and CI beside it.
* ``r10-release.rst``: run R10, the release bars on the release 1.9
  layout of run F14.
* ``f15-signoff.rst``: run F15, the ten releases from a clean
  checkout, with final DEFs equal to run F14's.
* ``c1-ci.rst``: run C1, the proofs of the placed netlists and early
  sign-off in CI, their faults and CI's time.
* ``t1-port-timing.rst``: run T1, the port timing cases on the RTL of
  every release.
* ``m1-dg-gated.rst``: release 1.9, gated SRAM clocks on release 1.4,
  with the predicted saving, release 1.4's SRAM-input class stage for
  stage (run M0), runs M1a and M1b against release 1.4, hold buffers
  and hold deficit by class, power by SRAM, the clock feeds and gates,
  the threshold-voltage share after each route-stage step and the worst
  paths.

Run K2 is recorded in the verification record (Kalonji-OCC
verification, section 14.2).

``signoff.csv`` holds the main figures of the layout of run F2, under
the name ``kalonji_occ-eco`` those of the release 1.1 layout of run E2,
and under ``kalonji_occ-lp`` those of the release 1.2 layout at commit
880d671 (the layout of runs F4 and F5), under ``kalonji_occ-mo``
those of the release 1.3 layout of run E3, and under ``kalonji_occ-dg``
those of the release 1.4 layout of run D1c with the scan_en drivers
resized (the layout that run F8 built again with the same figures),
and under ``kalonji_occ-sg`` those of the release 1.5 layout of run
G1e (the layout that runs F9 and F10 built again), and under
``kalonji_occ-east`` those of the release 1.6 layout of run H1e (the
layout that run F11 built again), and under ``kalonji_occ-m256`` those
of the release 1.7 layout of run J1a (the layout that run F12 built
again), and under ``kalonji_occ-gated`` those of the release 1.8
layout of run K1y, and under ``kalonji_occ-dg-gated`` those of the
release 1.9 layout of run M1b,
written by the sign-off command, against which later runs are
compared.
