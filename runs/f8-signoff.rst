.. ==================================================================
.. f8-signoff.rst   Run F8, the five releases from a clean checkout
.. ==================================================================

====================================================
Run F8: five releases from a clean checkout
====================================================

``make signoff`` builds release 1.0 and then release 1.1 on one chain,
release 1.2 and then release 1.3 on a second chain and release 1.4 on a
third, on 15 cores; the checks that read another chain's results run
once all three are done (Kalonji-OCC README, section 4).

``make signoff`` on a clean clone of commit 6ac0a82 with an empty
build folder ended with exit status 0 after 66 minutes 18 seconds
(3,979 s wall time; the largest process held 8.8 GB). The verdicts:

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

Releases 1.0 to 1.3 gave the figures of runs F3, F5 and F7 again, and
release 1.2's only open item is its power goal (12.74 mW against 12.4).
Release 1.4's figures: standard-cell power 12.208 mW at the workload
(69.272 mW in all), cell area 5,794.1 um2, setup +36.7 ps at SS, hold
+6.70 ps at FF, wire length 259,440 um, 32,884 placed cells (28,356
synthesized), IR drop 1.02% (7.1 mV); its record check found every
figure of release 1.4 equal to the rows recorded for
``kalonji_occ-dg``. Those rows were written by a recording run of the
sign-off command on an earlier build of the same RTL and flow (the
layout of run D1c with the scan_en drivers resized, run record D1),
whose patch differed from commit 6ac0a82's by one comment; the layout
built again gave the same figures.

Every own check of the five releases passed, with its fault caught
where it has one. For release 1.4 (Kalonji-OCC verification, section
11):

.. code-block:: text

   check_floorplan: build/dg/kalonji_occ/place/place.def passes
   check-reset-x: PASS, 200 cycles after release without an unknown output
   check-reset-start: PASS, 16 runs from random start states
   check-scan: PASS, 16 chains, 9709 registers, 32 spare flops left out
   check-fanout: PASS, 9738 registers (32 spare), worst u_lane0.read_shift\[10\]$_DFF_P_ with 32 leaf loads
   check-vt: PASS, SLVT is 4.5% of 32884 cells, RVT 49.8%
   check-clock-slew: PASS, every clock pin within 60 ps in all 6 runs
   check-views: PASS
   check-hold-buffers: PASS, 1673 hold buffers within the bound of 2200
   clock-levels: PASS, SS, 86945 register pairs in 5 level pairs, 9741 registers under 88 clock gates
   clock-levels: PASS, FF, 86945 register pairs in 5 level pairs, 9741 registers under 88 clock gates
   power-breakdown: PASS, 12.208 mW in 32884 standard cells, 27.064 mW in 9 SRAMs
   dg-check-lef: PASS, release 1.4's LEF equals release 1.0's
   check-hold-buffers-fault: the check failed on the bad input, as it must
   toggle-groups: PASS, 9741 flops in 141 groups, 1662.8 D transitions per cycle, 6.141 mW of flop power
   dg-cross-1.4-bench: PASS, 12 runs as expected, 0 failing on results
   dg-cross-1.3-bench: PASS, 12 runs as expected, 0 failing on results
   dg-cross-fault: the check failed on the bad input, as it must

``dg-cross-1.4-bench`` is release 1.4's bench on release 1.3's routed
netlist and ``dg-cross-1.3-bench`` release 1.3's bench on release 1.4's.
The routed netlists of all five releases were proved equal to their RTL
in the two steps, each with exit code 0; release 1.4's merged 351
copies of 123 registers.

The gather-path report (``make dg-paths``) and the input-cone report
(``make dg-cones``) were added to the chain's last step by commits
9196e81 and ae9f9ae, after run F8 started, and were run on run F8's
build from those commits; their figures are in run record D1, sections
3 and 4. The proof of release 1.4's RTL against release 1.3's (``make
dg-equiv-rtl``) is not part of ``make signoff``; it was run on its own
from commit 6ac0a82 and ended INCONCLUSIVE (exit 2) after 568 s (run
record D1, section 6).

After run F8, ``make dg-masks`` was started from another checkout of
the same sources with the build folder given by an absolute path. The
content stamps hold file names, so every stage of release 1.4 ran
again in run F8's build folder, from the patched copy through the
floorplan to the GDS. The new final DEF has the SHA-256 hash that run
F8's sign-off recorded for the DEF it judged
(``d7c2c30e...b233b2b7``), so the rebuilt layout is the signed-off
one; the GDS differs only by KLayout's write time. Run R5 had ended
before that rebuild. The mask comparison of releases 1.3 and 1.4 then
ran on that build (Kalonji-OCC integration notes, section 13.1).

CI (``.ci/run``) on a clean clone of commit 427a002 (run F8's sources
with the reports, their faults and the documents added after it) with
an empty home folder, on an otherwise idle machine: 12 steps passed and
none failed, in 6 minutes 20 seconds. The step ``dg`` runs release
1.4's model self-test, its bench on the patched RTL with the design
assertions on, line and branch coverage and the two faults.
