.. ==================================================================
.. f11-signoff.rst   Run F11, the seven releases from a clean checkout
.. ==================================================================

=================================================
Run F11: seven releases from a clean checkout
=================================================

``make signoff`` builds release 1.0 and then release 1.1 on one chain,
release 1.2, release 1.3 and then release 1.6 on a second chain, and
release 1.4 and then release 1.5 on a third, on 15 cores; the checks
that read another chain's results run once all three are done
(Kalonji-OCC README, section 4).

1 First try
===========

The first try, on a clean clone of commit c9cd766, ran release 1.6 as a
fourth chain beside the other three. About 20 minutes in, with four
sign-off runs and their layout stages at work and an own check of
release 1.6 running beside them in another folder, the machine's 47 GB
of memory ran out and the kernel killed release 1.0's sign-off process
(7.2 GB). The try was stopped. Commit d86a821 runs release 1.6 after
release 1.3 on the second chain, so that no more than three chains run
at once, as in run F10.

2 Run F11
=========

``make signoff`` on a clean clone of commit d86a821 with an empty build
folder ended with exit status 0 after 1 hour 37 minutes 18 seconds
(5,838 s wall time; the largest process held 8.7 GB). CI ran beside it
for 7 minutes near its end (section 3). The verdicts:

.. code-block:: text

   SIGNOFF PASS kalonji_occ: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS kalonji_occ-eco: 31 passed; not applicable: antenna,
   rebuilt, levels
   SIGNOFF OPEN kalonji_occ-lp (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kalonji_occ-mo: 31 passed; not applicable: antenna,
   rebuilt, levels
   SIGNOFF PASS kalonji_occ-dg: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels
   SIGNOFF PASS kalonji_occ-sg: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels
   SIGNOFF PASS kalonji_occ-east: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels

Releases 1.0 to 1.5 gave the figures of run F10 again: setup, hold,
power, cell area, placed and synthesized cells and wire length are
equal in each release's report, and each release's final DEF has the
SHA-256 of run F10's. Release 1.2's only open item is its power goal
(12.74 mW against 12.4). Release 1.6's figures: standard-cell power
12.312 mW at the workload (69.412 mW in all), cell area 5,706.9 um2,
setup +35.9 ps at SS, hold +10.8 ps at FF, 16.569 M blocks/s, wire
length 270,935 um, 32,448 placed cells (28,356 synthesized), die
33,450.2 um2, IR drop 1.21% (8.5 mV). Its final DEF has the SHA-256 of
run H1e's (2a6e1f28...), and its record check found every figure equal
to the rows recorded from run H1e for ``kalonji_occ-east``.

Every own check of the seven releases passed, with its fault caught
where it has one. For release 1.6 (Kalonji-OCC verification, section
13):

.. code-block:: text

   check_floorplan: build/east/kalonji_occ/place/place.def passes
   east-check-floorplan-fault: the check failed on all four bad copies, as it must
   check-reset-x: PASS, 200 cycles after release without an unknown output
   check-reset-start: PASS, 16 runs from random start states
   check-scan: PASS, 16 chains, 9709 registers, 32 spare flops left out
   check-fanout: PASS, 9738 registers (32 spare), worst u_lane0.read_shift\[10\]$_DFF_P_ with 32 leaf loads
   check-vt: PASS, SLVT is 1.6% of 32448 cells, RVT 65.0%
   check-clock-slew: PASS, every clock pin within 60 ps in all 6 runs
   check-views: PASS
   check-views-fault: the check failed on the bad input, as it must
   check-hold-buffers: PASS, 1071 hold buffers within the bound of 2200
   clock-levels: PASS, SS, 86562 register pairs in 5 level pairs, 9741 registers under 88 clock gates
   clock-levels: PASS, FF, 86562 register pairs in 5 level pairs, 9741 registers under 88 clock gates
   power-breakdown: PASS, 12.312 mW in 32448 standard cells, 27.100 mW in 9 SRAMs
   band-density: PASS, 45.2% against a bound of 50.0%
   band-density: PASS, 46.8% against a bound of 50.0%
   band-density: PASS, 47.5% against a bound of 50.0%
   east-band-density-fault: the report failed on the bad input, as it must
   skid-class: 531 of 1071 hold buffers in the class, worst hold +14.87 ps
   east-skid-class-fault: the report failed on the bad input, as it must
   skid-arrivals: PASS, the landing entry clocks 1.3 ps ahead of the older entry (at most 13.0)
   east-skid-arrivals-fault: the report failed on the bad input, as it must
   east-check-lef: PASS, the committed abstract equals the built one
   east-check-lef: PASS, the abstract differs from release 1.0's, which keeps its own
   east-check-lef-fault: the comparison failed on the changed abstract, as it must
   check-hold-buffers-fault: the check failed on the bad input, as it must
   east-rtl-tree: PASS, release 1.6's RTL equals release 1.4's file for file
   east-rtl-tree-fault: the comparison failed on the changed tree, as it must

The routed netlists of all seven releases were proved equal to their
RTL in the two steps, each with exit code 0; release 1.6's merged 351
copies of 123 registers.

3 CI
====

CI (``.ci/run``) on a clean clone of commit 2e1ba1b with an empty home
folder, while run F11 built release 1.6 beside it: 14 steps passed and
none failed, in 7 minutes 24 seconds. The step ``east`` takes release
1.6 through placement, with its floorplan and pin check, the check's
four faults, the cell area by unit and the band density with its
fault. Commit 2e1ba1b differs from d86a821 in documents and records
alone.
