.. ==================================================================
.. verification.rst   Reference model, testbench, runs and own checks
.. ==================================================================

==============================
Kalonji-OCC verification
==============================

Kalonji-OCC is verified at its ports against a bit-exact reference model
of the interface specification (Kalonji-OCC interface). The model and
the testbench were written from the specification, apart from the RTL,
and the testbench never looks inside the design.

1 Reference model
=================

The model (``model/occ_model.py``) computes the vector placement with
ties away from zero, the range check, the window read with wrap and bank
selection, the two filter stages with H.264 rounding and clipping, the
three SADs for each vector, the label and the result word. It keeps the
window contents as the fill beats write them.

Its self-test (``make model``) compares it with 131 values worked by hand
from the H.264 half-sample equations (ITU-T H.264, section 8.4.2.2.1),
the rounding rule, the window read at x0 = 13, 15, 16, 29, 31, 32, 125
and 127 with y wrap, the classifier limits and the range cases. It is
then run once more with one expected value corrupted, and ``make model``
fails unless that run fails. It also checks that the committed cases
equal what the generator writes.

2 Test cases
============

``model/gen_cases.py`` writes the cases in ``tests/cases/`` with fixed
seeds. Each case file holds the fill stream, the vector stream and the
expected results. The generator fails a case whose results would depend
on how the two streams are timed against each other, so every fill beat
that can land during a segment's reads goes to a word that the segment
does not read. The cases are listed below.

=============  ======  =======  =======  ================================================
Case           Beats   Packets  Results  Contents
=============  ======  =======  =======  ================================================
workload       5632    73       72       Initial fill, 72 blocks back to back, row sweep
                                         of 64 beats a block
backpressure   1324    27       24       Mixed vectors and labels, three barriers
one_lane       2048    17       16       Every beat to frame n-1
config         382     41       23       Each register changed, ignored indexes, masked
                                         high bits
barriers       1304    20       13       Seven segments, an empty segment, refills
fifo           3880    320      141      Blocks, config, barrier and reserved packets
reset          1220    14       12       Traffic before and after a reset
filter         1972    87       80       Four flag pairs, flat and ramp patches, x0 and
                                         y wrap positions
range          991     39       35       Both sides of the span in x and y, R12 and R13
classify       250     55       27       MARGIN 16383, a SAD of 9180, label limits
random         2508    61       40       Random vectors, config and fills
=============  ======  =======  =======  ================================================

3 Testbench runs
================

The testbench (``tb/kalonji_occ_tb.sv``) drives a case through the ports,
compares every result in order with the expected one, and fails on a
lost, repeated, extra or wrong result. The SRAM models record the time
of every read, so the testbench knows the edge that samples each block's
final window read and measures the latency L from it. Every run starts
from the simulator's start state with a reset of the minimum length of
three cycles. The runs are listed below.

==================================  ===================================================
Run                                 What it checks beyond the scoreboard
==================================  ===================================================
test=workload                       Block rate with the row sweep running
                                    (``FIGURE block_cycles``), latency of 72 blocks
test=backpressure, seed=1           Random ``res_ready`` and valid gaps
test=one_lane                       Acceptance rate with every beat to one window,
                                    ``fill_ready`` falling
test=config                         Register writes between blocks
test=barriers, order=packet_first   Barrier packets ahead of their marks
test=barriers, order=mark_first     Marks ahead of their barrier packets
test=fifo                           FIFO full at 256 packets or more, drain, start
                                    timing of blocks held by room or an empty FIFO
test=reset, seed=3                  Reset in mid-traffic with valid held high, 16
                                    timed resets around a block, first transfer at
                                    F + 3, a full rerun after reset
test=filter                         Flag pairs and window positions
test=range                          Span limits
test=classify                       Label limits and wide sums
test=random, seed=2                 Random mix with back-pressure
==================================  ===================================================

Every run with blocks that meet no contention prints the minimum and
maximum latency over those blocks and fails if either differs from L.

4 Results
=========

The sign-off command's bench, coverage and mutant checks were run in
the whole sign-off run F1 at commit dbbfc70. The figures are listed
below.

==========================  =============  ==========================
Figure                      Result         Bound
==========================  =============  ==========================
Bench runs                  12 of 12 pass
block_cycles                64.000         at most 64 (68.2 for the
                                           throughput goal)
Latency, every run          13 and 13      exactly 13
Line coverage               100%           90%
Branch coverage             100%           90%
Mutants caught, all         28 of 30       26 of 30
Mutants caught, control     20 of 20       14 of 20
==========================  =============  ==========================

Two mutants survive. Both were examined and left, because no test from
the specification can see them.

* ``occ_classify``, the reset term of ``compare_valid`` stuck at 1. It
  acts only at a ``core_reset`` edge while all three SAD units hold
  valid sums. A reset of the minimum length gives at least three such
  edges, and the first one clears the sums, so nothing reaches a port.
  It shows only from a power-up state in which ``core_reset`` starts
  high before the synchronizer, and then only on ``res_data`` while
  ``res_valid`` is low, where the value is undefined.
* ``occ_hfilter`` in lane n+2, the reset value of ``first_pass``. It
  adds one horizontal pass after reset in the last lane, whose control
  reaches only an assertion, and whose samples are rewritten by the
  aligned pass before the SAD unit reads them. Every port was equal to
  the unmutated design in 30 runs.

5 Own checks
============

The checks below cover what the sign-off command does not measure.
Each has a fault target that builds a bad input and fails unless the
check fails on it, and each was seen to fail there. The results are
from the layout of run F1 (commit dbbfc70).

==================  ===========================================  =========================================
Check               Result on run F1                             Bad input that made it fail
==================  ===========================================  =========================================
check-floorplan     40 items pass                                fill_data[5] and fill_data[6] swapped
check-reset-x       No unknown control output in 200 cycles      RTL with the reset of res_valid removed
                    after the minimum reset, on the RTL and on
                    the routed netlist
check-scan          16 chains, 9,704 flip-flops, every pattern   scan_in[3] and scan_in[4] swapped
                    out after the chain's length
check-fanout        Worst register drives 32 leaf loads          40 loads added to one register
check-vt            SLVT is 3.1% of 34,480 cells                 Every LVT cell renamed to SLVT
==================  ===========================================  =========================================

The reset-state check judges ``fill_ready``, ``vec_ready`` and
``res_valid``. The scan outputs are left out, because after stitching
they carry datapath registers without reset, and they are covered by
the scan shift check.

The equivalence proof of the routed netlist with the project's own
prover is open: it ends with no answer, with 445 registers unpaired,
the copies made by the placement stage and their originals. The
stitched netlist before cloning is proved equal to the RTL in CI, and
the sign-off command's equivalence and RTL checks pass on the routed
netlist.
