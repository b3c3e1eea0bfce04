.. ==================================================================
.. f15-signoff.rst   Run F15, the ten releases from a clean checkout
.. ==================================================================

=================================================
Run F15: ten releases from a clean checkout
=================================================

Commit af75966 added targets to the make files of releases 1.2 and 1.4
to 1.9, which the layout stages of those releases take as inputs, so
their stamps changed. No stage command or setting changed. Run F15
builds every release again to show that the layouts are the same.

``make signoff`` on a clean clone of commit 18fd867 with an empty build
folder ended with exit status 0 after 2 hours 4 minutes 52 seconds
(the largest process held 8.4 GB). The fault proofs of run C1 ran
beside it for its first minute. The verdicts were those of run F14:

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
   SIGNOFF PASS kalonji_occ-m256: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels
   SIGNOFF PASS kalonji_occ-gated: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels
   SIGNOFF PASS kalonji_occ-dg-gated: 30 passed; not applicable:
   frozen, antenna, rebuilt, levels

The final DEF of every release has the SHA-256 of run F14's (1.0
454dfe52..., 1.1 52cdb892..., 1.2 827b538d..., 1.3 917a2e3a..., 1.4
d7c2c30e..., 1.5 22208f79..., 1.6 2a6e1f28..., 1.7 faa20d03..., 1.8
5ad9de28..., 1.9 77642325...), so no layout changed. The record checks
of the releases found their figures equal to the recorded rows. Every
own check of the ten releases passed with its fault caught, and the
routed netlists of all ten were proved equal to their RTL in the two
steps, each with exit code 0.

The run took 11 minutes 49 seconds longer than run F14. Release 1.9's
synthesis started 1 hour 20 minutes after the start (1 hour 16 minutes
in run F14), and its sign-off run, checks and reports and the checks
that read the other chains ended at 2 hours 5 minutes. The cause of the
longer time was not traced.
