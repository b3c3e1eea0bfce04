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
the whole sign-off run F2 at commit 50fac53, with the same figures as
in run F1. The figures are listed below.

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

Both survivors were also run against the random-start reset runs of
section 6, on copies of the RTL with the mutant applied, over seeds 1
to 400. Neither was caught. In the ``occ_classify`` mutant,
``core_reset`` and ``start`` were high together at an edge in 12 of
seeds 1 to 200, always at edge 1 or 2, from the power-up value of
``core_reset`` before R + 3. The reset that follows clears the sums, and
the specification defines no output there, so the tie to the power-up
state is confirmed and no port test can see it. In the ``occ_hfilter``
mutant, ``first_pass`` takes 01 at every reset edge of the core whatever
the start state. A further testbench, run by hand and not kept, filled
the windows, applied a second minimum reset and sent a block at F + 3
with no barrier, so that the block read the SRAM contents kept through
reset (result at F + 70). Over seeds 1 to 100 the unmutated design and
both mutants passed, because the extra samples are rewritten by the
block's own pass before the SAD unit reads them.

5 Own checks
============

The checks below cover what the sign-off command does not measure.
``make signoff`` runs them after the command. Each has a fault target
that builds a bad input and fails unless the check fails on it, and
each was seen to fail there. The results are from the layout of run
F2 (commit 50fac53), and run F3 gave the same results at commit
1554981, with the floorplan check reading the placed layout and the
assertion fault of section 6 added.

==================  ===========================================  =========================================
Check               Result on run F2                             Bad input that made it fail
==================  ===========================================  =========================================
check-floorplan     40 items pass                                fill_data[5] and fill_data[6] swapped
check-reset-x       No unknown control output in 200 cycles      RTL with the reset of res_valid removed
                    after the minimum reset, on the RTL and on
                    the routed netlist
check-reset-start   16 runs from random start states pass        RTL with the port reset of vec_ready
                    (section 6)                                  removed
check-scan          16 chains, 9,704 flip-flops, every pattern   scan_in[3] and scan_in[4] swapped
                    out after the chain's length
check-fanout        Worst register drives 32 leaf loads          40 loads added to one register
check-vt            SLVT is 3.4% of 34,742 cells                 Every LVT cell renamed to SLVT
check-clock-slew    Every clock pin within 60 ps at SS, TT and   The tree buffer with the most loads
                    FF in func and shift, worst 47.3 ps at SS    downsized to BUFx2 (162.5 ps)
check-views         55 items pass (section 8 of the              vec_valid moved 2 um north in the LEF,
                    integration notes)                           its hold arc dropped from the FF model
==================  ===========================================  =========================================

The reset-state check judges ``fill_ready``, ``vec_ready`` and
``res_valid``. The scan outputs are left out, because after stitching
they carry datapath registers without reset, and they are covered by
the scan shift check.

The clock slew check reads the final layout with the parasitics that
the sign-off command extracted, one corner's libraries in each
session, and reports the slew at the root, the tree buffers, the clock
gates, the SRAM clock drivers and every register and SRAM clock pin.
On the layout of run F1 it failed at four SRAM driver inputs (87.4 ps
at SS), which led to the repeaters described in the F2 run record.

The netlists of the layout are proved equal to the RTL with the
project's own equivalence checker, in reset mode with ``rst_n`` low for
four cycles and ``scan_en`` held low. The stitched netlist pairs its
registers one to one with the RTL. The placed netlist, which CI proves,
and the routed one, which ``make signoff`` proves, hold 345 copies of
123 registers, and are proved in two steps. A merged netlist, with
every copy folded into its source, is proved equal to the RTL, and the
layout netlist is proved against the merged one with the copies mapped
to their sources. Both steps end with exit code 0 (run F2: about 35 s
for the placed netlist). The claim holds provided each copy powers up
in the state of its source, because 220 copies of clock-gated
registers without reset keep their own power-up value through the
reset (run record E1). The fault target turns one AND gate of the
placed netlist into an OR, and the first step then ends with exit code
1 (not equivalent). CI proves the placed netlists of releases 1.2 and
1.6 to 1.9 in the same two steps, each as the spares stage leaves it,
and runs release 1.9's fault; the faults of releases 1.2 to 1.8 were
each run once (run record C1).

6 Reset from a random start state
=================================

The testbench ``tests/reset_start_tb.sv`` was written from the interface
specification, sections 1 and 2. Each run starts the design from a
random two-state value of every register and SRAM word, drawn from the
run's seed. The seed also draws a lead of 0 to 3 cycles. With a lead
of 0, ``rst_n`` is low from time zero, and otherwise it starts high so
that the design runs from its random state first. ``rst_n`` is then low
at exactly three rising edges (R, R + 1, R + 2) and rises before
F = R + 3.

The traffic is the first five blocks of the ``classify`` case, 250 fill
beats and 9 packets. ``fill_valid`` and ``vec_valid`` rise after R + 2 and
wait through the rest of the reset, and ``res_ready`` is high from the
start, so each port can transfer at the first edge that the
specification allows. The checks of each run are listed below.

=====================================  ======================================
Check                                  Edges
=====================================  ======================================
fill_ready, vec_ready, res_valid low   R + 3 to F + 2
No unknown control output              R + 3 to the end of the run
First fill beat and first packet       both taken at F + 3
Every result equal to the reference    in order, no extra result within 200
                                       cycles of the last
=====================================  ======================================

``make check-reset-start`` runs seeds 1 to 8 on the RTL and on the
routed netlist, with the kit's cell models, in about 35 s. All 16 runs
passed on run F2. Every run took its first fill beat and first packet
at F + 3 and delivered its first result at F + 320. The fault target
removes the port reset of ``vec_ready`` in a copy of the vector FIFO,
and all eight RTL runs failed with ``vec_ready`` high at R + 3. Two more
faults were run by hand on seeds 1 to 8. Ports that open one cycle
early failed all eight runs. The reset of ``res_valid`` removed failed
only seed 7, because ``res_ready`` is held high and the buffer drains,
so that fault is left to the four-state check.

The design's own assertions are held off at the start of each RTL run,
because the random state trips the ``lanes_aligned`` assertion of the
SAD unit in the cycles before the reset reaches the core. The testbench
switches them on at the first falling edge after R + 2 at which
``core_reset`` is high, so that they watch every cycle of traffic after
the reset, and fails the run if they are not on by F + 3. A high
``core_reset`` before then comes from the random state and does not
count. The routed netlist holds no assertions. The fault target
``check-reset-start-assert-fault`` gives the future SAD unit, in a copy
of the top, a row number one ahead of lane 3, which only that assertion
reads. All eight seeds failed on ``lanes_aligned`` and on nothing else,
from about edge 286. The unknown-output check cannot fail while the
design runs in two states, so unknown outputs after reset rest on the
four-state check of section 5.

7 Gates of the placement flow
=============================

The flow through placement (``make place``), which CI runs, stops on
four kinds of fault in the stage where each arises. The checks are
listed below. None of them changes the layout: with them in place,
every stage from floorplan to place wrote DEF files byte for byte equal
to those written without them.

==================  ==================  ==============================================
Fault               Stages              Check
==================  ==================  ==============================================
Unconstrained       place               Every endpoint is constrained, every register
endpoint                                clocked, and no combinational loop remains.
Constraint that     every stage that    Each object query written in a constraint
matches nothing     reads constraints   file must match at least one object, unless
                                        it carries -quiet. The floorplan stage also
                                        reads the shift constraints once.
Illegal macro       floorplan           Every SRAM lies inside the core in its
                                        planned orientation, with each signal pin
                                        on an M4 track. Its west edge is on the
                                        site grid or against a neighbour. Two SRAMs
                                        abut only back to back, away from their
                                        pins, and otherwise keep out of each
                                        other's halo.
Unconnected supply  grid, place         Every power pin is on VDD and every ground
                                        pin on VSS. The grid connectivity check
                                        runs on both nets once every cell is placed.
==================  ==================  ==============================================

``make flow-faults``, which CI also runs, starts one stage from the
saved output of the stage before it, in a scratch folder, and passes
only when the stage ends with an error and its log holds the expected
message. Each run takes under two seconds. The bad inputs and the
messages seen are listed below.

=================  ===========================================  ============================================
Target             Bad input                                    Message that stopped the stage
=================  ===========================================  ============================================
flow-fault-sdc     Functional constraints with fill_ready       ``func.sdc line 52: get_ports fill_redy
                   misspelt, pins stage                         matches nothing``
flow-fault-sdc     Shift constraints with rst_n misspelt,       ``shift.sdc line 63, 66: get_ports rst
                   floorplan stage                              matches nothing``
flow-fault-macro   Core 24.57 um lower, window SRAMs 0.336 um   ``u_vec_fifo.u_sram.u_ram reaches into
                   above the vector SRAM                        u_lane2.u_sram_even.u_ram or its halo``
flow-fault-macro   Lane channel of 14.00 um, no whole number    ``u_lane0.u_sram_odd.u_ram has its west
                   of sites                                     edge at 43.538 um, off the site grid``
flow-fault-supply  Ground rule of the grid stage without the    ``u_vec_fifo.u_sram.u_ram/VSS is on no
                   vector SRAM                                  net, not on VSS``
=================  ===========================================  ============================================

The orientation and M4 track rules of the SRAM check were seen to fail
once each by hand on a copy of the floorplan stage, and have no fault
target. The supply check at the end of placement is the same check as
in the grid stage and was not run on a bad input of its own.

8 Release 1.1
=============

Release 1.1 changes the label rule at equal background errors
(Kalonji-OCC interface, section 5.5). Its RTL, reference model,
testbench and cases stand as one patch in ``eco/``, which make applies
to a copy under ``build/eco/src``. The release 1.0 sources are not
edited, and ``make signoff`` signs off both releases. The figures of
this section come from run E2 (Kalonji-OCC runs, run E2), and run F3
repeated them from a clean checkout at commit 1554981.

8.1 Model, cases and testbench
------------------------------

The patched model's self-test holds 149 values, among them the rule at
the tie: MARGIN 0 with P_bg = F_bg gives 00 with and without a centre
match, MARGIN 1 with P_bg = F_bg gives 00, and F_bg = P_bg + 1 or
P_bg = F_bg + 1 at MARGIN 0 and 1 gives 01 or 10 where the MATCH_MAX
terms hold. It fails on one corrupted value as in release 1.0.

A new case, ``tie``, holds 32 blocks whose errors were aimed at exact
values by changing the samples that each block reads. They are listed
below by kind. Five of them, the ties at MARGIN 0 without a centre
match, take 01 under the release 1.0 rule.

======  ==============  ============================================  ================
MARGIN  Kind            (P_bg, F_bg)                                  Label (1.0 rule)
======  ==============  ============================================  ================
0       tie             (0, 0), (279, 279), (491, 491), (704,         00 (01)
                        704), (720, 720)
0       tie, centre     (0, 0), (704, 704), (717, 717)                00 (00)
        match
0       covered         (0, 1), (28, 29), (542, 543), (719, 720)      01 (01)
0       uncovered       (1, 0), (202, 201), (465, 464), (720, 719)    10 (10)
1       tie             (0, 0), (349, 349), (668, 668), (681,         00 (00)
                        681), (720, 720)
1       tie, centre     (0, 0), (657, 657), (668, 668)                00 (00)
        match
1       covered         (0, 1), (73, 74), (659, 660), (719, 720)      01 (01)
1       uncovered       (1, 0), (321, 320), (435, 434), (720, 719)    10 (10)
======  ==============  ============================================  ================

The patched model writes every release 1.0 case again unchanged except
``classify``. Its blocks 9 and 11 have MARGIN 0, P_bg = F_bg = 9180 and
no centre match, and take 01 under the release 1.0 rule. Blocks 10 and
12 are ties too but are normal under both rules, by a centre match and
by MATCH_MAX. The patch changes two steps of the generator, so that
block 9 now tests the new rule and the CENTER_MAX limit at 9180 is
tested by other errors. The testbench reads its cases from the folder
given by ``+cases``, and its classify run loads ``classify`` and then
``tie``. It still has twelve runs.

8.2 Each bench on the other release
-----------------------------------

``make eco-cross`` runs every run of each release's bench on the other
release's routed netlist, with the kit's cell models and no delays. A
run must fail on a result exactly when its cases hold a tie, and pass
otherwise. The results are listed below.

===========================  ===========================  ==============================================
Bench                        Netlist                      Result
===========================  ===========================  ==============================================
Release 1.1                  Release 1.0 routed           classify fails at 6 results, all ties without
                                                          a centre match at MARGIN 0: ``classify``
                                                          block 9, ``tie`` blocks 0, 10, 12, 13 and 14,
                                                          each labelled 01 where 00 is expected. The
                                                          other 11 runs pass.
Release 1.0                  Release 1.1 routed           classify fails at results 9 and 11, labelled 00
                                                          where 01 is expected. The other 11 runs pass.
===========================  ===========================  ==============================================

Only the ``classify`` case of release 1.0 holds a tie that changes its
label. The check also holds the list of release 1.0 cases that the
patched model writes differently to the runs named for ties, and its
fault target names a passing run as one that must fail, which the check
refused.

8.3 Sign-off and own checks
---------------------------

The ECO configuration ran the patched bench's twelve runs on the RTL,
both netlists and in gate simulation, with line and branch coverage of
100%, 28 of 30 mutants and 20 of 20 control mutants caught. The survivors
are those of section 4. The command's draw of mutants holds none in the
new terms, so the configuration lists two faults that each drop one of
them from the patched RTL, and the bench failed on both. Other draws
(``--seed`` 2 to 14, mutants alone) all passed the bars. Two of them
held a mutant in the new term of the uncovered row, bit 0 of
``bg_sum`` stuck at 1 in ``past_bg > future_bg`` (seed 9) and the whole
term stuck at 0 (seed 13), and both were caught. No draw held the
covered row's term or a term stuck at 1, which the faults stand for.

The routed netlist of the ECO was proved equal to the patched RTL in
the two steps of section 5, each with exit code 0. Every own check that
``make signoff`` runs on release 1.0 passed on the ECO layout, with the
results below. The floorplan check reads the routed layout here, since
the ECO has no placement of its own, and its layer part was seen to fail
on a copy with one signal wire segment moved to M8.

==================  =============================================================
Check               Result on the ECO layout
==================  =============================================================
floorplan           Every item passes, utilization 56.5% without fill, 587,618
                    signal wire segments on M1 to M7
LEF                 Equal byte for byte to release 1.0's
check-reset-x       No unknown control output after the minimum reset
check-reset-start   16 runs pass, the 8 RTL runs with the design's assertions on
                    from R + 3
check-scan          16 chains, 9,704 flip-flops
check-fanout        Worst register ``u_lane0.read_shift[12]`` with 32 leaf loads
check-vt            SLVT is 3.4% of 34,782 cells
check-clock-slew    Every clock pin within 60 ps in all six corner and mode runs
check-views         Every item passes
==================  =============================================================

9 Release 1.2
=============

Release 1.2 has release 1.1's function and the patched sources, bench
and cases, unchanged; only the layout is new. Its sign-off
configuration (``kalonji_occ-lp``) ran the patched bench's twelve runs
on the RTL, both netlists and in gate simulation, with line and branch
coverage of 100%, 28 of 30 mutants and 20 of 20 control mutants caught,
the same two survivors as in section 4 (run F5).

The routed netlist was proved equal to the patched RTL in the two steps
of section 5, each with exit code 0. Before both steps the 288 spare
cells and their 32 tie cells are taken out of the proof's copy of the
netlist, once their output pins, read from the Liberty files, are found
to reach no cell, port or assignment outside the spares; a spare taken
into use by a later change is thus proved, not dropped. The placement
stage still makes register copies in release 1.2, so the condition on
their power-up state (section 5) holds for this proof too.

Every own check that ``make signoff`` runs on release 1.0 passed on the
release 1.2 layout (run F5):

==================  =============================================================
Check               Result on the release 1.2 layout
==================  =============================================================
floorplan           Every item passes on the placed layout, the 32 spare
                    flip-flops counted apart and on no chain
LEF                 Equal byte for byte to release 1.0's
check-reset-x       No unknown control output after the minimum reset
check-reset-start   16 runs pass, the 8 RTL runs with the design's assertions on
                    from R + 3
check-scan          16 chains, 9,689 flip-flops, 32 spare flip-flops left out
check-fanout        9,718 registers (32 spare), worst ``u_lane0.read_shift[0]``
                    with 32 leaf loads
check-vt            SLVT is 2.4% and RVT 66.6% of 32,593 cells
check-clock-slew    Every clock pin within 60 ps in all six corner and mode runs
check-views         Every item passes
==================  =============================================================

Three reports are new with release 1.2, each with a fault target that
was seen to fail:

* ``check-hold-buffers`` bounds the hold buffers of the project's report
  at 2,200; release 1.2 has 1,771. It fails on a report cut short in its
  count table, on release 1.0's report (4,438 buffers), and on release
  1.2's report against a bound one below its total, and passes at the
  total itself, so the bound is inclusive.
* ``clock-levels`` gives the clock arrival and skew by clock-gate level,
  the SRAM clocks against the registers that write them and the port
  registers against the mean. It fails when a copy of the layout cuts a
  clock gate's output, and names that gate.
* ``power-breakdown`` splits the sign-off power table by group and by
  unit. It fails on a copy of the table with one hold buffer's row cut
  short.

Two steps of the release 1.2 flow stop rather than check: the views
stage stops unless it finds exactly the two RVT implant obstructions
to take out of the abstract (its test was seen to stop on release
1.0's abstract, which has none), and the port activity of the workload
test stops unless the bench prints its PASS line and the VCD is
written (not tried on a bad input).

10 Release 1.3
==============

10.1 Model, cases and testbench
-------------------------------

Release 1.3 adds FORCE_NORMAL (Kalonji-OCC interface, sections 4.1 and
5.5). The patch ``eco/force_normal.patch`` changes the reference model,
its self-test, the generator and the cases of release 1.1's patched
sources; the bench is release 1.1's, unchanged, and its twelve runs
read the regenerated cases. The self-test gains the classify and tie
tables with FORCE_NORMAL set, a check that a forced result differs from
the unforced one in its label alone, a sequence of writes to indexes 4,
5, 12, 20, 36, 60 and 63, and a stream that sets and clears the
register in both barrier orders (192 checks; a run with one corrupted
expected value fails on exactly one). The stimulus sits in four cases:

==========  ==========================================================================
Case        FORCE_NORMAL stimulus
==========  ==========================================================================
config      Set and cleared twice between blocks, with covered, uncovered and normal
            blocks ahead of and behind each packet (blocks 23 to 40); out-of-range
            blocks while it is set (27, 35); index 4 with bit 0 clear and the other
            value bits set (0xfffe); writes to indexes 5, 63, 12, 20, 36 and 60 with
            0xfffe while it is set (42 to 47) and to 12, 20, 36 and 60 with bit 0 set
            while it is clear (48 to 51)
reset       Set after a covered and an uncovered block, then the bench's timed core
            reset in mid-stream; the bench replays the stream from the start, so
            blocks 0 and 1 fail unless the reset cleared the register, and the first
            access after the reset completes at F + 3
range       The range case's boundary blocks sent again while it is set: 11 when out
            of range, 00 otherwise (blocks 35 to 50)
random      The generator's random config writes, with three sets of FORCE_NORMAL
            each cleared within two blocks; labels 19, 10, 7 and 4 of 00, 01, 10 and
            11, and the generator refuses a draw that forces fewer than two labels
==========  ==========================================================================

No case of release 1.1 writes index 4 with bit 0 set; its only write
to index 4 (``config``, packet 9) carries 0x0008. The ``tie`` case also
writes FORCE_NORMAL 0 ahead of its first barrier.

The bench passes its twelve runs on the patched RTL with line and branch
coverage of 100% (353 lines, 114 branches). Two listed faults on the
patched RTL are each caught by the bench: the label reading
FORCE_NORMAL nowhere (config block 25 labelled 10 where 00 is expected)
and index 4 decoded from its low three bits, so that index 12 writes it
too (config block 44 labelled 01 where 00 is expected). Seven further
faults were tried on a copy while the cases were written, and each made
the bench fail: no reset of the register (caught by the reset run
alone), a write that does not wait for the blocks ahead, FORCE_NORMAL
above the range row, the index decoded from bits 5 to 1, 3 to 0 or 4
to 0, and the value taken from bit 1.

10.2 Each bench on the other release
------------------------------------

``make mo-cross`` runs every run of each release's bench on the other
release's routed netlist. The runs whose cases write FORCE_NORMAL with
bit 0 set must fail on a result, and every other run must pass:

===========  ===========  ===================================================================
Bench        Netlist      Result
===========  ===========  ===================================================================
1.3          1.2 routed   config (10 results), reset (6), range (4) and random (3) fail,
                          each on a block labelled 01 or 10 where FORCE_NORMAL makes it 00;
                          the other 8 runs pass
1.2          1.3 routed   All 12 runs pass
===========  ===========  ===================================================================

The fault target ``mo-cross-fault`` names the four runs as failing on
release 1.3's own netlist, where they pass, and the check refused it.

10.3 Sign-off, proofs and own checks
------------------------------------

The sign-off configuration ``kalonji_occ-mo`` ran the bench on the RTL,
both netlists and in gate simulation, coverage, mutants and the two
faults (run E3). The mutants gave 28 of 30 and 20 of 20 control mutants
caught, with the same two survivors as in section 4; the draw holds no
mutant in the FORCE_NORMAL terms, for which the two faults of section
10.1 stand in. The
routed netlist was proved equal to the patched RTL in the two steps of
section 5, each with exit code 0. Before both steps the spare cells in
use are renamed by the ECO's rule (the flip-flop to the RTL's register
``u_sched.force_normal``, the gates and the tie cells of their groups
to ``used_`` names) and the unused ones are taken out as in section 9.
Every own check of section 9 passed on the release 1.3 layout, with the
same results as release 1.2 except where the ECO shows: the spare
flip-flop in use is counted with the 32 spares, on no chain.

``scripts/mask_diff.py`` lists the GDS layers that differ between two
releases and fails on any layer below V1. It was seen to fail on
releases 1.0 and 1.1, and also, on copies of release 1.2, on one added
Active shape, one Gate shape changed inside a cell, and an unknown
layer; it passed a copy with one M3 shape moved, listing M3 alone.

11 Release 1.4
==============

11.1 Bench, assertion and faults
--------------------------------

Release 1.4 is release 1.3's function with the fill input's skid buffer
changed inside (Kalonji-OCC plan, section 12). The patch
``eco/data_hold.patch`` changes ``occ_fill_in.sv`` alone, and a comment
of ``occ_sched.sv``; the model, the bench, its cases and release 1.3's
patched cases are release 1.3's, unchanged. The bench's twelve runs
pass on the patched RTL with the design's assertions on after the
reset, with line and branch coverage of 100% (349 lines, 114 branches;
run F8).

The older entry's input is held at zero while its clock gate is shut.
The design assertion ``older_input_held`` in ``occ_fill_in.sv`` states
it on every clock edge after the reset: when the entry does not load
(``old_load`` low), its D input ``old_d`` is zero. Like the design's
other assertions it is disabled while ``core_reset`` is not 0, so it is
on in the bench and in the random-start runs of section 6 from the
first edge after the reset. The landing entry has no hold: its input is
the port, and it loads on every accepted beat.

Two listed faults on the patched RTL are each caught by the bench (run
F8, and again in run R5):

==================================  ============================  ======================================
Fault                               Change                        Caught by
==================================  ============================  ======================================
``older_entry_hold_left_out``       ``old_d`` is the landing      ``older_input_held`` fails in the
                                    entry in every cycle          workload run
``older_entry_hold_blocks_load``    ``old_d`` is zero in every    The backpressure run: block 15's
                                    cycle, so the older entry     result differs from the expected
                                    loads zeros                   one, its label alike
==================================  ============================  ======================================

The mutation draw on the 1.4 RTL caught 28 of 30 mutants and 20 of 20
control mutants, with the same two survivors as in section 4
(``occ_classify.sv`` line 56 and ``occ_hfilter.sv`` line 58 of
``u_hfilter3``). Five mutants fell in ``occ_fill_in.sv``, among them
one in the older entry's load term (``accept & land_valid`` stuck at
0), and all five were caught.

11.2 Each bench on the other release
------------------------------------

``make dg-cross`` runs every run of each release's bench on the other
release's routed netlist. The function is the same, so every run must
pass both ways:

===========  ===========  ===================================================================
Bench        Netlist      Result (run F8)
===========  ===========  ===================================================================
1.4          1.3 routed   All 12 runs pass
1.3          1.4 routed   All 12 runs pass
===========  ===========  ===================================================================

The fault target ``dg-cross-fault`` names release 1.4's classify run as
one that must fail on release 1.3's netlist, where it passes, and the
check refused it.

11.3 Release 1.4's RTL against release 1.3's
--------------------------------------------

``make dg-equiv-rtl`` tries to prove release 1.4's RTL equal to release
1.3's after the reset, both read through the synthesis tool's reference
writer, with ``scan_en`` held at 0. The proof did not end: the checker
gave INCONCLUSIVE (exit 2) after 568 s of its 600 s budget, having
found no relation between the two designs' skid registers (two entries
with a write pointer against a landing and an older entry). A second
try with registers that no reset sets chosen after the reset ended the
same way after 566 s; it was run from a copy of the job and is not a
make target. The item is not proved. The bench runs of section 11.2 and
the 1.4 bench on the RTL stand in; they show equal results on the
bench's cases only.

11.4 Sign-off, proofs and own checks
------------------------------------

The sign-off configuration ``kalonji_occ-dg`` ran the bench on the RTL,
both netlists and in gate simulation, coverage, mutants and the two
faults, and gave SIGNOFF PASS in run F8 and with its release bars in
run R5. The routed netlist was proved equal to the patched RTL in the
two steps of section 5, each with exit code 0, with the spare cells
taken out as in section 9; the placement stage made 351 copies of 123
registers, so the condition on their power-up state holds for this
proof too.

Every own check of release 1.2 passed on the release 1.4 layout with
release 1.2's bounds (run F8):

==================  =============================================================
Check               Result on the release 1.4 layout
==================  =============================================================
floorplan           Every item passes on the placed layout
LEF                 Equal byte for byte to release 1.0's
check-reset-x       No unknown control output after the minimum reset
check-reset-start   16 runs pass, the 8 RTL runs with the design's assertions on,
                    ``older_input_held`` included
check-scan          16 chains, 9,709 flip-flops, FORCE_NORMAL among them, 32
                    spare flip-flops left out
check-fanout        9,738 registers (32 spare), worst ``u_lane0.read_shift[10]``
                    with 32 leaf loads
check-vt            SLVT is 4.5% and RVT 49.8% of 32,884 cells
check-clock-slew    Every clock pin within 60 ps in all six corner and mode runs
check-views         Every item passes
hold buffers        1,673 within the bound of 2,200
clock-levels        Means within -2.0 and +3.9 ps, pairs -22.8 to +26.5 ps at SS
                    and -13.7 to +18.8 ps at FF, under 88 clock gates
power-breakdown     12.208 mW in 32,884 standard cells
==================  =============================================================

The hold-buffer check's fault ran on release 1.4's report too, and
failed at a bound one below its total, as it must.

``toggle-groups`` (``make dg-toggles``) sets the D, Q and clock
transitions of every register group at the workload against release
1.2's; its fault target, run on run F8's release 1.4 build, was seen
to fail on a copy of the activity with one flip-flop's D line cut short
(naming the line) and on one with that line taken out (naming the
flip-flop). The gather-path report (``make dg-paths``)
stops when a pin pattern matches nothing or the timer finds no path;
``make dg-paths-fault`` renames the lane write buffers in a copy of
release 1.4's layout and parasitics, and the report was seen to stop
on it without writing a table (on run F8's build). The input-cone report (``make
dg-cones``) was seen to fail on a group pattern that matches no
flip-flop.

12 Release 1.5
==============

12.1 Bench, faults and mutants
------------------------------

Release 1.5 is release 1.4's function at 800 ps (Kalonji-OCC plan,
section 13). Its patch ``eco/speed_grade.patch`` changes design.json
alone: the clock's period and target of 0.800 ns and the grade's
constraints. The RTL, model, bench and cases are release 1.4's patched
sources, unchanged. The sign-off command runs the bench at the period
of design.json, so every run of release 1.5's bench runs at 800 ps.
The twelve runs pass on the RTL with the design's assertions on after
the reset, with line and branch coverage of 100% (349 lines, 114
branches), and both faults of section 11.1 are caught again on the
copy under ``build/sg/src`` (run F10). The mutation draw on the 1.5 RTL
caught 28 of 30 mutants and 20 of 20 control mutants, with the same two
survivors as in section 4 (``occ_classify.sv`` line 56 and
``occ_hfilter.sv`` line 58 of ``u_hfilter3``). Both were shown in
section 4 not to reach a port, so no test can catch them, and they stay
listed.

12.2 Each bench on the other release
------------------------------------

``make sg-cross`` runs every run of each release's bench on the other
release's routed netlist, each bench at its own release's period. The
function is the same, so every run must pass both ways:

===========  ===========  ===================================================================
Bench        Netlist      Result (run F10)
===========  ===========  ===================================================================
1.5          1.4 routed   All 12 runs pass, at 800 ps
1.4          1.5 routed   All 12 runs pass, at 943 ps
===========  ===========  ===================================================================

The fault target ``sg-cross-fault`` names release 1.5's fifo run as
one that must fail on release 1.4's netlist, where it passes, and the
check refused it.

12.3 Release 1.5's RTL against release 1.4's
--------------------------------------------

``make sg-equiv-rtl`` proves release 1.5's RTL equal to release 1.4's
after the reset with the job of section 11.3, release 1.4's reference
as the golden. The proof ended EQUIVALENT (exit 0). The two RTL trees
are equal file for file, so the proof shows only that the grade's copy
is release 1.4's. Its fault, ``sg-equiv-rtl-fault``, takes the spare
entry out of ``res_valid`` in a copy of the 1.5 RTL, and the same job
ended NOT-EQUIVALENT (exit 1), as it must.

12.4 Sign-off, proofs and own checks
------------------------------------

The sign-off configuration ``kalonji_occ-sg`` ran the bench on the RTL,
both netlists and in gate simulation, coverage, mutants and the two
faults, and gave SIGNOFF PASS in run F10 and with its release bars in
run R6. The routed netlist was proved equal to the patched RTL in the
two steps of section 5, each with exit code 0, with the spare cells
taken out as in section 9; the placement stage made 308 copies of 126
registers, so the condition on their power-up state holds for this
proof too.

Every own check of release 1.4 passed on the release 1.5 layout with
its bounds, the functional checks under the grade's constraints (run
F10):

==================  =============================================================
Check               Result on the release 1.5 layout
==================  =============================================================
floorplan           Every item passes on the placed layout
LEF                 Equal byte for byte to release 1.0's
check-reset-x       No unknown control output after the minimum reset
check-reset-start   16 runs pass, the 8 RTL runs with the design's assertions on
check-scan          16 chains, 9,666 flip-flops, FORCE_NORMAL among them, 32
                    spare flip-flops left out
check-fanout        9,695 registers (32 spare), worst ``u_hfilter2.h_half_y[2]``
                    with 32 leaf loads
check-vt            SLVT is 3.6% and RVT 40.0% of 34,585 cells
check-clock-slew    Every clock pin within 60 ps in all six corner and mode runs
                    (50.7 ps at worst, a tree buffer at SS)
check-views         Every item passes
hold buffers        1,789 within the bound of 2,200
clock-levels        Means within -1.3 and +2.2 ps, pairs -13.2 to +16.2 ps at SS
                    and -9.8 to +14.2 ps at FF, under 88 clock gates
power-breakdown     14.982 mW in 34,585 standard cells
==================  =============================================================

The hold-buffer check's fault ran on release 1.5's report too. The
path-class report (``make sg-path-classes``) fails on a path list with
an end point that falls into no class and on one cut inside a line
(``make sg-path-classes-fault``), and the Vt report (``make
sg-vt-classes``) fails on a power table without one of its SLVT cells
(``make sg-vt-classes-fault``); both were seen to fail so.

13 Release 1.6
==============

13.1 Function
-------------

Release 1.6 is release 1.4's function on the east-facing outline
(Kalonji-OCC plan, section 14). Its sources are a copy of release 1.4's
patched sources under ``build/east/src`` whose design.json names the
copy's files; ``make east-rtl-tree`` shows the two RTL trees equal file
for file, and its fault, a copy with the spare entry taken out of
``res_valid``, was seen to fail the comparison. No RTL change was made,
since no report of the layout named a cause that the floorplan, sizing,
Vt or the clock tree could not remove. The bench's twelve runs pass on
the RTL with the design's assertions on after the reset, with line and
branch coverage of 100% (349 lines, 114 branches), both faults of
section 11.1 are caught on the copy, and the mutation draw caught 28 of
30 mutants and 20 of 20 control mutants, with the same two survivors as
in section 4 (run F11).

13.2 Sign-off, proofs and own checks
------------------------------------

The sign-off configuration ``kalonji_occ-east`` ran the bench on the
RTL, both netlists and in gate simulation, coverage, mutants and the
two faults, and gave SIGNOFF PASS in run F11 and with its release bars
in run R7. The routed netlist was proved equal to the RTL in the two
steps of section 5, each with exit code 0, with the spare cells taken
out as in section 9; the placement stage made 351 copies of 123
registers, so the condition on their power-up state holds for this
proof too.

Every own check of release 1.4 runs on release 1.6, adapted to its
outline where it must be (run F11):

==================  =============================================================
Check               Result on the release 1.6 layout
==================  =============================================================
floorplan           Every item passes on the placed layout: core 150.93 x
                    211.14 um taller than wide (1.399), die 33,450.2 um2, the
                    SRAM rows in their orientations on their snap rule with all
                    2,136 window-SRAM signal pins on M4 tracks, the vector SRAM
                    in the east strip, 441 stream pins on the east edge on M4 in
                    order, the 35 other pins on the west edge in the middle band
                    at 1.056 um, signals on M1 to M7, 16 scan chains
abstract            The committed abstract equals the built one below its comment
                    lines and differs from release 1.0's
check-reset-x       No unknown control output after the minimum reset
check-reset-start   16 runs pass, the 8 RTL runs with the design's assertions on
check-scan          16 chains, 9,709 flip-flops, FORCE_NORMAL among them, 32
                    spare flip-flops left out
check-fanout        9,738 registers (32 spare), worst ``u_lane0.read_shift[10]``
                    with 32 leaf loads
check-vt            SLVT is 1.6% and RVT 65.0% of 32,448 cells
check-clock-slew    Every clock pin within 60 ps in all six corner and mode runs
                    (52.4 ps at worst, a tree buffer at SS)
check-views         Every item passes, with the derivative's pin rules
hold buffers        1,071 within the bound of 2,200
clock-levels        Means within -0.9 and +6.0 ps, pairs -22.1 to +22.5 ps at SS
                    and -14.2 to +16.5 ps at FF, under 88 clock gates
power-breakdown     12.312 mW in 32,448 standard cells
band density        45.2% at global placement, 46.8% placed, 47.5% at global
                    route, within the bound of 50%
skid-buffer class   531 hold buffers of 1,071, worst hold +14.9 ps at FF
landing entry lead  1.3 ps ahead of the older entry at FF, within 13 ps
==================  =============================================================

The floorplan check of release 1.6 was seen to fail on four bad copies
of the placed layout, each with its own FAIL line (``make
east-check-floorplan-fault``): one stream pin moved to the south edge,
one on M5, two stream pins swapped, and a south-row SRAM 0.024 um off
its snap rule. The views check's pin fault moves ``vec_valid`` 2 um
west of the east edge in a copy of the abstract, and the check failed
on it. The band-density report fails at a bound below the placed
density, the skid-buffer report on a path report at SS, the landing
lead report at a bound below the measured lead, and the abstract
comparison on a copy with one pin renamed; each was seen to fail so.
The hold-buffer check's fault ran on release 1.6's report too.

14 Release 1.7
==============

14.1 Bench
----------

Release 1.7 holds each frame window in one 256x256 SRAM (Kalonji-OCC
interface, section 8). The locked bench expects eight window SRAMs, 22
reads of each in every block and every lane reading in the same cycles,
so the derivative has a bench of its own under ``m256/tb``, a copy of
release 1.4's bench whose differences are limited to what the memory
change forces. ``make m256-bench-diff`` prints it against the locked
bench and against release 1.4's, whose own differences from the locked
bench come from releases 1.1 to 1.4 (several cases a run and the tie
case). The differences of release 1.7 are listed below with their
reasons.

=====================  ===========================================  ==========================================
Item                   Difference                                   Reason
=====================  ===========================================  ==========================================
SRAM count and model   Four window SRAMs, one a lane at             One 256x256 SRAM a window; a lane reads
                       ``u_laneN.u_sram.u_ram``, with no fixed      22, 33 or 44 times a block
                       count of reads; a model of
                       fakeram7_256x256 that records reads with
                       their address and writes with address and
                       data
Read record            A block's reads are taken apart by slot. A   Lanes no longer make the same number of
                       block starts at its slot-0 main read, which  reads, and a split read would fail the
                       every lane makes at the same edge, and ends  locked record's read-by-index match
                       62 cycles later at its slot-21 main read. A
                       read followed by one in the next cycle is a
                       first-word read. Each lane is held to
                       interface section 8.3 and its addresses to
                       sections 8.1 and 8.2, with each origin
                       worked out from the packet and PHASE
Output buffer          Three entries wherever the bench checks      Interface section 8.5
                       depth or credits: a block needs result
                       b - 3 taken, the fifo run expects three
                       blocks to start with ``res_ready`` low, the
                       reset run allows four packets outstanding
Barrier rules          Both rules of interface section 7.1 checked  Reads no longer hold a barrier packet back,
                       on the SRAM model's write edges: every       so the rules must be seen at the SRAMs
                       accepted beat written once, in order for
                       its window, with its address and data;
                       beats up to mark k written before the first
                       read of any block behind packet k; beats
                       behind mark k written after the final read
                       of every block ahead of it
Head starts            A block with two or more barriers before it  Its beats can be held until the final read
                       is not counted as started on its packet      of the block ahead, so its start has no
                                                                    fixed delay
Reset run              Offsets from block 0's slot-0 main read:     Final read at I + 69 (interface section
                       T - 3, T + 1, T + 32 and T + 63 to T + 75;   8.3)
                       each pass prints its offset from block 1's
                       final read
Sizing                 FILTER_COLS must be 4, with T = 64 and       Interface section 8.6
                       L = 13
One-window fill rate   The rate while the window is read is set     A lone window is read in one or two of
                       against the share of cycles its SRAM is      every three cycles
                       free in the record (-0.10 to +0.15), not
                       against one half
New cases              Four cases folded into existing runs, with   The bench keeps twelve runs
                       reports of the worst-case rate and of
                       result holds
=====================  ===========================================  ==========================================

Every other check of the locked bench stands as it is. The new cases
are written by ``model/gen_m256_cases.py`` from release 1.4's model,
which also sets the one-word read of interface section 8.2 against the
bank read of section 5.3 at all 32,768 row positions:

===========  ===============  ===================================================
Case         Run              What it holds
===========  ===============  ===================================================
straddle     one_lane         PHASE 8 with x vectors of 0 or 128 quarter samples
                              by bx mod 4, so that every row of both vectors
                              straddles in all four frames (88 first-word reads a
                              block), with a full row sweep of fill (64 beats a
                              block in the rotation order) offered in every cycle
                              of the reads; prints FIGURE straddle_block_cycles
                              and FIGURE straddle_fill_beats_per_cycle
rows         filter           bx 3 with fg (8, 0), which puts the origins at x 20,
                              22, 24 and 26 in frames n-1 to n+2; bx 4 and 5 with
                              fg (0, 0); x0 at 21, 22, 31, 106, 120, 125, 127 and
                              -4 in every window; half of the blocks across row 63
fence        barriers (both   One block behind every barrier, whose beats rewrite
             orders)          the last two bg rows of the block ahead
pace         config           ``res_ready`` low for 46, 47 and 67 cycles after a
                              result with no block delayed, two holds of 150
                              cycles that make the third block behind wait for
                              room, then a barrier after every block
===========  ===============  ===================================================

The sustained workload run is release 1.4's and stays the power run,
named in the configuration's power section. On release 1.4's RTL all
twelve runs of the derivative's bench fail on the read timing (a result
before its block's final read at I + 69, and main reads two cycles
apart), as they must.

14.2 Function on the derivative's RTL
-------------------------------------

The twelve runs of the derivative's bench pass on its RTL with the
design's assertions on after the reset, with line and branch coverage
of 100% (386 lines, 119 branches). Release 1.4's two faults of section
11.1 are caught on the derivative's copy: the older entry's hold left
out by its assertion, and a hold that blocks the load by the results.
The mutation draw on the 1.7 RTL caught 28 of 30 mutants and 20 of 20
control mutants, with the same two survivors as in section 4
(``occ_classify.sv`` line 56 and ``occ_hfilter.sv`` line 58 of
``u_hfilter3``), which section 4 shows not to reach a port. Gate
simulation passes all twelve runs on the synthesized and the routed
netlist from three random starts and from all ones. The first form of
the RTL (plan, section 15.5) passed the same bench, and its mutation
draws left one survivor besides those two, in the scheduler's slot
counter; the kept form has no such survivor. A build of the RTL at
FILTER_COLS 3, made in a scratch folder, stopped at elaboration in the
simulator, in synthesis and in Verilator on the module that the RTL
instantiates for any FILTER_COLS other than 4, and the same tools
accepted the RTL at FILTER_COLS 4.

Seven faults of the derivative's logic, each placed by hand in a
scratch copy of the RTL, were each seen to fail the bench: mark_done
without the staging entries, a write committed through the fence, a beat
taken while one is staged, the read register's top bytes loaded with the
low bytes or at both edges, a lost staged address, and every beat staged
for a cycle before its write. They are now part of the sign-off
configuration with four more faults of the new logic, so that its faults
are release 1.4's two and the eleven in the table below. The faults run
K2 (the sign-off command on ``kalonji_occ-m256`` with ``--only
lock,design,faults``) planted each in a copy of the project, and all 13
were caught, twelve by the bench in its twelve runs and
``lane_second_entry_dropped`` by the own test ``m256-straddle-rate``.

The bench misses ``lane_second_entry_dropped``. With the lane taking a
beat only in a cycle in which it can write it, every run passes,
because the straddle case still takes 0.9691 beats a cycle (1.0000 on
the RTL) and the bench's floor of 0.9679 lies under the 62 / 64 of a
one-beat lane buffer (plan, section 15.3). The own test runs the
bench's one_lane run on release 1.7's sources in place and fails under
0.999 beats a cycle, against the 1.000 of the two-beat lane buffers.
The fault gives 0.9691 and fails it.

The table below gives each fault of the new logic in the configuration
and what run K2 reported.

==================================  ======================================  ============================================
Fault                               Form                                    Failure in run K2
==================================  ======================================  ============================================
``barrier_waits_for_reads``         Release 1.4's barrier rule, the packet  Blocks behind a barrier start 72 cycles
                                    waiting for the slot count as well as   apart instead of 64 (pace case, config run)
                                    for its mark
``straddle_first_word_reloaded``    Top bytes of the read register loaded   Wrong results in all twelve runs
                                    at both edges of a straddled row
``short_slots_adjacent``            Slot 10 of three cycles and slot 20 of  Read record in all twelve runs, block 0's
                                    two                                     slot 11 a cycle late
``lane_second_entry_dropped``       A beat taken only in a cycle in which   Every bench run passes. The own test
                                    the lane can write it                   m256-straddle-rate fails at 0.9691 beats
                                                                            a cycle
``third_output_credit_missing``     Release 1.4's credit of two results     The third block does not start with
                                                                            ``res_ready`` low (fifo run), and holds of
                                                                            46 to 67 cycles delay blocks (config run)
``mark_done_without_staged_beats``  mark_done without the staging entries   A block read two cycles before a beat up to
                                                                            its mark was written (config run)
``write_through_fence``             A lane write committed through the      Beats behind a mark written before the final
                                    fence                                   read ahead, and wrong results (eight runs)
``beat_taken_while_staged``         A beat taken while one is staged        Beats accepted and never written, and wrong
                                                                            results (ten runs)
``top_bytes_loaded_with_low``       Top bytes of the read register loaded   Wrong results in all twelve runs
                                    with the low bytes
``staged_address_lost``             A staged beat written at the lane's     Writes to the wrong word, and wrong results
                                    input address                           (ten runs)
``every_beat_staged``               Every beat staged for a cycle before    One-window fill rate of 0.337 beats a cycle
                                    its write                               against 0.545 (one_lane run)
==================================  ======================================  ============================================

The bench's barrier rules were also seen to fail on marks that reach
the design one beat late or early, and its read record on a straddle
threshold of 21 or 23.

14.3 Sign-off, proofs and own checks
------------------------------------

The sign-off configuration ``kalonji_occ-m256`` ran the bench on the
RTL, both netlists and in gate simulation, coverage, mutants and the
two faults, with the three throughput goals, and gave SIGNOFF PASS in
run J1a (29 checks passed). The routed netlist was proved equal to the
RTL in the two steps of section 5, each with exit code 0, with the five
SRAMs compared at their pins and the spare cells taken out as in
section 9; the placement stage made 342 copies of 125 registers, so the
condition on their power-up state holds for this proof too.

Every own check of release 1.4 runs on release 1.7 with release 1.4's
bounds, adapted to the four window SRAMs where it must be (run J1a):

==================  =============================================================
Check               Result on the release 1.7 layout
==================  =============================================================
floorplan           Every item passes on the placed layout: release 1.4's
                    outline, the four window SRAMs in lane order from west to
                    east (MY, R0, MY, R0) inside the core with every signal pin
                    on an M4 track, the vector SRAM in place, release 1.0's pins
                    on the south edge on M5
abstract            Equal byte for byte to release 1.0's, and its pins and
                    outline equal item by item in the views check
check-reset-x       No unknown control output after the minimum reset
check-reset-start   16 runs pass, the 8 RTL runs with the design's assertions on
check-scan          16 chains of 593 to 709 flip-flops, 9,841 in all,
                    FORCE_NORMAL among them, 32 spare flip-flops left out
check-fanout        9,870 registers (32 spare), worst ``u_lane0.read_shift[0]``
                    with 32 leaf loads
check-vt            SLVT is 2.4% and RVT 67.0% of 32,737 cells
check-clock-slew    Every clock pin within 60 ps in all six corner and mode runs
                    (49.7 ps at worst, a leaf buffer at SS), five SRAMs
check-views         Every item passes, 59 of 59
hold buffers        1,455 within the bound of 2,200 (scan 66, port 650,
                    register to register 739, SRAM inputs 0)
clock-levels        Means within -2.4 and +4.4 ps at SS and -0.7 and +2.9 ps at
                    FF, pairs -13.5 to +23.4 ps at SS and -10.8 to +19.5 ps at
                    FF, under 93 clock gates
power-breakdown     12.155 mW in 32,737 standard cells
spare cells         288 in 32 groups on an 8 x 4 grid over the band, all free
                    and fixed
==================  =============================================================

The floorplan check of release 1.7 was seen to fail on three bad
copies of the placed layout, each with its own FAIL line (``make
m256-check-floorplan-fault``): lane 2's SRAM 0.024 um off its snap
rule, lanes 0 and 2 swapped in lane order, and ``vec_data[5]`` moved
off the south edge. The floorplan stage itself refuses a row set half
a track off (``make m256-flow-fault-snap``). The views check failed on
a copy of the abstract with ``vec_valid`` moved, both on its own pin
rule and on the comparison with release 1.0's abstract, and the
abstract comparison failed on a copy with one pin moved. The spare
check failed on a spare in use and on a group's flip-flop moved 20 um,
and the arrangement map (``make m256-arrangements-fault``) on a DEF
without one window SRAM, an empty guide file, the wrong orientations
and an unknown arrangement. The hold-buffer check's fault ran on
release 1.7's report too.

15 Release 1.8
==============

15.1 Function
-------------

Release 1.8 is release 1.7 with each SRAM clock pin behind a clock gate
enabled by the register that drives the macro's ce_in (Kalonji-OCC
interface, section 9). Its function is release 1.7's, so release 1.7's
bench, cases and model run on it unchanged. ``make gated-bench-same``
holds release 1.8's design.json to release 1.7's in every key but the
RTL files. Its fault, a copy whose bench runs one second longer, was
seen to fail the check.

``make gated-function`` runs the sign-off command's bench, coverage,
mutant and fault checks on the gated RTL. All twelve runs pass, the
coverage check passes, and the mutation draw caught 28 of 30 mutants
and 20 of 20 control mutants, with the same two survivors as in section
4 (``occ_classify.sv`` line 56, ``~core_reset`` stuck at 1, and
``occ_hfilter.sv`` line 58, a constant bit). The sign-off command's
gate simulation passes 24 of 24 items, the twelve runs on the
synthesized and on the routed netlist. The configuration holds three
faults of the gates, each caught by the bench:

================================  ======================================  ============================================
Fault                             Form                                    Failure
================================  ======================================  ============================================
``lane_gate_enable_late``         Each lane gate's enable one cycle       Main reads missing at the expected edges
                                  late, so every access is lost           (read record)
``vector_gate_reads_only``        The vector SRAM's gate opened for       The vector FIFO reads words never written:
                                  reads only                              wrong first-word reads and missing main
                                                                          reads
``lane2_gate_on_lane1_enable``    Lane 2's gate fed lane 1's enable       Wrong results in all runs
================================  ======================================  ============================================

15.2 SRAM clock edges
---------------------

``make gated-sram-edges`` runs the bench's workload test on the RTL and
counts, for each macro, the clock edges at its pin and the ce_in that
it samples there. The check passes when every edge comes with ce_in
high and no access is lost. On release 1.8 it passes over the run's
5,811 cycles with 3,586, 3,784, 3,773, 3,498 and 146 edges (lanes 0 to
3 and the vector FIFO). Its fault is release 1.7's RTL, which must fail
and did, with 2,221, 2,023, 2,034, 2,309 and 5,661 edges at ce_in low.

``make gated-sram-activity`` sets each macro's clock edges in the
sign-off power run of the routed netlist against the RTL count, within
10 edges. On run K1y every count is equal, and each macro's edges a
cycle (0.6171, 0.6512, 0.6493, 0.6020 and 0.0251) equal its ce_in duty.
Its fault is release 1.7's power run, which must fail and did, with
5,811 edges at each macro. The fault runs at ``make signoff`` after
release 1.7 is signed off.

15.3 Sign-off, proofs and own checks
------------------------------------

The sign-off configuration ``kalonji_occ-gated`` ran the bench on the
RTL, both netlists and in gate simulation, coverage, mutants and the
three faults. On run K1y, the release layout, the run with
``--record`` gave SIGNOFF PASS with 29 checks passed, the frozen,
antenna, rebuilt and levels checks not applicable, and the record
written rather than compared (run record K1). The routed netlist of
K1y was proved equal to the RTL in the two steps of section 5 (``make
gated-equiv-routed``), each with exit code 0. The placement stage made
355 copies of 125 registers, so the condition on their power-up state
holds for this proof too.

The own checks of release 1.7 run on release 1.8 with release 1.7's
bounds, each with its fault where it has one (``make gated-checks``,
run K1y):

==================  =============================================================
Check               Result on the release 1.8 layout
==================  =============================================================
floorplan           Every item passes on the placed layout, and the three faults
                    of section 14.3 fail it
abstract            Equal byte for byte to release 1.0's; ``make
                    gated-check-lef`` compares the two at ``make signoff`` and
                    must fail on a copy with one pin moved
bench sameness      Pass (section 15.1)
sram-edges          Pass, release 1.7's RTL fails (section 15.2)
sram-activity       Pass, release 1.7's power run fails (section 15.2)
check-reset-x       No unknown control output after the minimum reset
check-reset-start   16 runs pass, the 8 RTL runs with the design's assertions on;
                    both faults fail it
check-scan          16 chains, 9,854 registers, 32 spare flip-flops left out
check-fanout        9,883 registers (32 spare), worst ``u_lane0.read_shift[0]``
                    with 32 leaf loads
check-vt            SLVT is 7.0% and RVT 80.3% of 32,611 cells
check-clock-slew    Every clock pin within 60 ps in all six corner and mode runs,
                    worst 54.9 ps at SS (``clkbuf_leaf_1__10657_/A``). The ten
                    SRAM driver pins reach 35.2 ps and the five SRAM clock
                    pins 26.8 ps at worst
path reports        Worst setup at SS and hold at FF of both modes equal the
                    sign-off figures
hold buffers        1,116 within the bound of 2,200 (SRAM inputs 236, scan 97,
                    port 643, register to register 140)
clock-levels        Pass, 9,886 registers under 98 clock gates
power-breakdown     12.218 mW in 32,611 standard cells
spare cells         288 in 32 groups on release 1.7's 8 x 4 grid, all free and
                    fixed; a spare in use and a moved flip-flop each fail it
==================  =============================================================

The clock slew check stops unless it finds exactly five SRAM clock pins
and ten SRAM driver pins (Kalonji-OCC design review, section 4, finding
V2). The views check reads release 1.0's abstract and runs only at
``make signoff`` (``make gated-after-1.0``), so it has no result on run
K1y's build. The SRAM timing views are typical only, so the SRAM-input
hold figures of run record K1 are estimates.

16 Release 1.9
==============

16.1 Function
-------------

Release 1.9 is release 1.4 with each of its nine SRAM clock pins behind
a clock gate enabled by the register that drives the macro's ce_in
(Kalonji-OCC interface, section 10). Its function is release 1.4's, so
release 1.4's locked bench, cases and model, as the three patches make
them, run on it unchanged. ``make dg-gated-bench-same`` holds release
1.9's design.json to release 1.4's in every key but the RTL files. Its
fault, a copy whose bench runs one second longer, was seen to fail the
check.

``make dg-gated-function`` runs the sign-off command's bench, coverage,
mutant and fault checks on the gated RTL. All twelve runs pass, the
coverage check passes, and the mutation draw caught 28 of 30 mutants
and 20 of 20 control mutants, with the same two survivors as in section
4 (``occ_classify.sv`` line 56 and ``occ_hfilter.sv`` line 58). The
sign-off command's gate simulation passes 24 of 24 items on the
synthesized and the routed netlist. The configuration holds three
faults of the gates, each caught by the bench's workload run:

====================================  ======================================  ============================================
Fault                                 Form                                    Failure
====================================  ======================================  ============================================
``lane_gate_enable_late``             Each window bank's gate enable one      A result at the port before its block's
                                      cycle late, so every access is lost     final window read
``vector_gate_reads_only``            The vector SRAM's gate opened for       Wrong results: the FIFO reads words never
                                      reads only                              written
``lane2_odd_gate_on_lane1_enable``    Lane 2's odd bank gated by lane 1's     Wrong results from the first block
                                      enable, its even bank by its own
====================================  ======================================  ============================================

16.2 SRAM clock edges
---------------------

``make dg-gated-sram-edges`` runs section 15.2's count on the nine
macros with release 1.4's bench and workload test. On release 1.9 it
passes over the run's 5,786 cycles after every enable is known, with
2,992 edges at each window bank and 146 at the vector SRAM, all with
ce_in high and no access lost. Its fault is release 1.4's RTL, which
must fail and did, with 2,794 edges at ce_in low at each window bank
and 5,640 at the vector SRAM.

``make dg-gated-sram-activity`` sets each macro's clock edges in the
sign-off power run of the routed netlist against the RTL count. On run
M1b every count is equal, and each macro's edges a cycle (0.5168 at
each window bank, 0.0252 at the vector SRAM) equal its ce_in duty. Its
fault is release 1.4's power run, which must fail and did, with 5,790
edges at each macro; it runs at ``make signoff`` once release 1.4 is
signed off (``make dg-gated-after-1.0``).

16.3 Sign-off, proofs and own checks
------------------------------------

The sign-off configuration ``kalonji_occ-dg-gated`` ran the bench on
the RTL, both netlists and in gate simulation, coverage, mutants and
the three faults. On run M1b, the release layout, the run with
``--record`` gave SIGNOFF PASS with 29 checks passed, the frozen,
antenna, rebuilt and levels checks not applicable, and the record
written rather than compared (run record M1). The routed netlist was
proved equal to the gated RTL in the two steps of section 5 (``make
dg-gated-equiv-routed``), each with exit code 0. The placement stage
made 348 copies of 123 registers, so the condition on their power-up
state holds for this proof too.

The own checks of release 1.4 run on release 1.9 with release 1.4's
bounds, each with its fault where it has one (``make dg-gated-checks``
and ``make dg-gated-after-1.0``, run M1b; the latter read run F13's
release 1.0 and 1.4 results):

==================  =============================================================
Check               Result on the release 1.9 layout
==================  =============================================================
floorplan           Every item passes on the placed layout; a bank half an M4
                    pitch off its track, two lanes' even banks swapped and two
                    fill pins swapped each fail it
abstract            Equal byte for byte to release 1.0's; ``make
                    dg-gated-check-lef`` fails on a copy with one pin moved
views               Pass; a pin moved off the south edge and a dropped hold arc
                    each fail it
bench sameness      Pass (section 16.1)
sram-edges          Pass, release 1.4's RTL fails (section 16.2)
sram-activity       Pass, release 1.4's power run fails (section 16.2)
check-reset-x       No unknown control output after the minimum reset
check-reset-start   16 runs pass, the 8 RTL runs with the design's assertions on;
                    both faults fail it
check-scan          16 chains, 9,706 registers, 32 spare flip-flops left out
check-fanout        9,735 registers (32 spare), worst ``u_lane0.read_shift[10]``
                    with 32 leaf loads
check-vt            SLVT is 6.7% and RVT 79.9% of 32,995 cells
check-clock-slew    Every clock pin within 60 ps in all six corner and mode runs,
                    worst 56.6 ps at SS (``clkbuf_2_0__f_clk/A``). The 18 pins
                    of the nine gates that drive the SRAM clock pins reach
                    46.1 ps and the nine SRAM clock pins 35.7 ps at worst
path reports        Worst setup at SS and hold at FF of both modes equal the
                    sign-off figures
hold buffers        2,071 within the bound of 2,200 (SRAM inputs 217, scan 85,
                    port 672, register to register 1,097)
clock-levels        Pass at SS and FF, 9,738 registers under 97 clock gates
power-breakdown     12.220 mW in 32,995 standard cells, 13.193 mW in 9 SRAMs
spare cells         288 in 32 groups on release 1.4's 8 x 4 grid, all free and
                    fixed; a spare in use and a moved flip-flop each fail it
==================  =============================================================

The clock slew check stops unless it finds exactly nine SRAM clock
pins and eighteen SRAM driver pins; in release 1.9 a clock gate whose
output drives an SRAM clock pin counts as its driver (Kalonji-OCC
design review, section 5, finding W1). The SRAM timing views are
typical only, so the SRAM-input hold figures of run record M1 are
estimates.
