.. ==================================================================
.. r4-release.rst   Release bars on the release 1.3 layout of run F7
.. ==================================================================

==================================
Run R4: release bars for 1.3
==================================

The sign-off command was run with its release bars on the release 1.3
build of run F7 (``signoff run signoff/kalonji_occ_mo.toml --release
-j 7``, commit 38a1fde, 12 minutes while CI ran beside it). It gave
SIGNOFF PASS, exit status 0, with no failing or open line:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       20 of 20 items passed
   figures: power_mw=69.806 setup_slack_ns=0.038 hold_slack_ns=0.005321
   SIGNOFF PASS kalonji_occ-mo: 31 passed; not applicable: antenna,
   rebuilt, levels

The other 23 checks passed as in run F7. Antenna rules (none in the
kit), rebuilt views (none listed) and lower levels (no hardened block
inside) were not applicable.
