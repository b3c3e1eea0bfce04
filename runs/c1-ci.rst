.. ==================================================================
.. c1-ci.rst   Placed-netlist proofs and early sign-off in CI
.. ==================================================================

================================================
Run C1: placed-netlist proofs and early sign-off
================================================

CI proved release 1.0's placed netlist and ran early sign-off on its
placed DEF, and ran early sign-off on release 1.2's, but it placed
releases 1.6, 1.7, 1.8 and 1.9 without either step. From commit af75966
each release that CI places through its spare cells writes the spares
stage's database out as a netlist, proves it against the release's RTL
in the two steps of the routed proof (the merged netlist against the
RTL, then the layout netlist against the merged one), and runs
``signoff run --early`` on the spares stage's DEF with the release's
configuration.

1 Proofs and early sign-off
===========================

On a clean clone of commit af75966 (CI run of 13 minutes 38 seconds,
21 steps passed), every new step passed:

=======  ===========================  =====================================
Release  Proof of the spares netlist  Early sign-off on the spares DEF
=======  ===========================  =====================================
1.2      EQUIVALENT, exit 0, both     SIGNOFF PARTIAL, 5 passed (lock,
         steps                        placement, sdc, constrained,
                                      exceptions)
1.6      EQUIVALENT, exit 0, both     SIGNOFF PARTIAL, 5 passed
         steps
1.7      EQUIVALENT, exit 0, both     SIGNOFF PARTIAL, 5 passed
         steps
1.8      EQUIVALENT, exit 0, both     SIGNOFF PARTIAL, 5 passed
         steps
1.9      EQUIVALENT, exit 0, both     SIGNOFF PARTIAL, 5 passed
         steps
=======  ===========================  =====================================

Run one at a time on a build of the same targets before the commit,
each proof took 34 to 40 seconds and each early sign-off 51 to 61
seconds at the thread counts of the targets.

2 Faults
========

The fault of each new proof changes the first AND2x2 of the spares
netlist into an OR2x2. The proof must end in exit code 1 (not
equivalent). The faults of releases 1.2 to 1.8 were run once on the
build of af75966, release 1.9's before the commit and then as a CI step
on 217df50, with the same verdict:

=======  ====================  ==========
Release  Verdict               Time (s)
=======  ====================  ==========
1.2      NOT-EQUIVALENT, 1     98
1.6      NOT-EQUIVALENT, 1     108
1.7      NOT-EQUIVALENT, 1     136
1.8      NOT-EQUIVALENT, 1     427
1.9      NOT-EQUIVALENT, 1     110
=======  ====================  ==========

A fault takes longer than a proof, since the checker has to find the
failing register, so CI runs release 1.9's alone. The early sign-off is
the sign-off command's own check and has no fault of the project's.

3 CI time
=========

By the step times, CI with the new steps would have taken about 22
minutes with its steps in one line. It now runs the model and the sources first, then two
groups side by side: the function of every release with release 1.6,
and release 1.0 with releases 1.2, 1.7, 1.8 and 1.9. On af75966, with
release 1.7 in the first group, the second group ended 4 minutes 37
seconds before the first. With release 1.7 moved, a clean clone of
commit 217df50 passed its 21 steps in 11 minutes 42 seconds, with the
faults of section 2 running beside it. The first group ended 11
minutes 41 seconds after the start and the second 10 minutes 30
seconds after it. A clean clone of commit 57e5bc2, whose commits since
217df50 change documents and records alone, passed the
21 steps in 12 minutes 12 seconds with nothing beside it.

CI does not place releases 1.4 and 1.5, so their placed netlists stay
unproved in CI. Releases 1.1 and 1.3 are ECOs on routed layouts and
have no placement of their own. ``make signoff`` proves the routed
netlist of every release.
