.. ==================================================================
.. design_review.rst   Review findings on the plan and their cover
.. ==================================================================

===============================
Kalonji-OCC design review
===============================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each fault that could be shown with a
failing case is listed below with its fix and the test or run that covers
it. The later rows come from a second reading of the plan.

1 Findings
==========

The table gives each finding, its severity, the fix taken into the
specification and the test or run that covers it.

====  ========  ==========================================  ==========================================  ===============================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  ===============================
R1    high      Integer x, half y on a flat field of 100:   The vertical stage chooses its rounding     Model self-test; bench run
                the horizontal stage passes 3200, a single  by the y flag alone: (t+512)>>10 at half    ``filter`` (four flag pairs,
                (t+16)>>5 rounding gives 3200, clipped to   y, (H[r+2]+16)>>5 at integer y.             flat and ramp patches)
                255 instead of 100.
R2    high      A row sweep needs 64 beats a block, but a   A write buffer for each lane, and every     Bench runs ``workload``
                shared write path with lockstep reads       lane writes in each cycle that it does      (64 beats a block beside the
                writes only 42, so a block takes 86         not read. The beat order is stated.         reads) and ``one_lane``
                cycles.
R3    medium    Patch at x0 = 29 spans odd word 0 and even  Odd bank at {y, x0[6:5]}, even bank at      Model self-test; bench run
                word 1. Reading both banks at one address   {y, x0[6:5] + x0[4]}, words swapped when    ``filter`` (x0 = 13, 15, 16,
                gives pixels 45 to 47 and 16 to 23.         x0[4] is 1.                                 29, 31, 32, 125, 127, y wrap)
R4    medium    PHASE 0, fg_y = +60, bg_y = -60: in frame   Range check on both origins of every        Bench run ``range`` at phases
                n+2 the patches span 71 rows, rows alias    frame, label 11 outside it, schedule        0 and 15, both sides of the
                and F is summed over wrong pixels.          unchanged.                                  span in x and y
R5    medium    T = 256 / FILTER_COLS gives 86 cycles at    T follows from the schedule: 64 at three    Synthesis counts at 3 and 4
                three columns although the row schedule     and four columns, 128 at two.               columns; ``workload`` run
                is the same as at four.
R6    low       P_bg = 100, MARGIN = 16300, F_bg = 500: a   Signed 15-bit differences F - P and P - F   Bench run ``classify``
                14-bit P_bg + MARGIN wraps to 16 and the    are compared with MARGIN.                   (MARGIN 16383, SAD 9180)
                block is labelled covered.
R7    high      res_ready registered at the pin: a result   res_ready drives the output buffer's pop    Scoreboard in runs
                still on the port at the second edge is     directly. res_valid and res_data stay       ``backpressure`` and
                taken twice.                                registered.                                 ``random``
R8    medium    rst_n falls with fill_valid high: the       Port registers reset from the last          Bench run ``reset`` (edges
                ready register falls after the logic has    synchronizer stage, the logic from one      R+2 and F+3 of the interface,
                entered reset, so a beat is lost silently.  register later. The edges are specified.    section 1)
R9    medium    Gate-level start from a random state: a     The internal reset is ORed into the         Gate-level runs from random
                clock-gated FIFO valid flag starts at 1     enable of every clock gate whose group      starts; four-state reset
                and never sees the synchronous reset.       holds a reset register.                     simulation
R10   high      A core from 54% of the synthesized area is  Channels sized from what they hold, about   Floorplan check in CI
                206 to 209 um wide; four SRAM pairs with    14 um, so the row is about 190 um.
                20 um channels need 213.8 um.
R11   medium    A single run always shows a latency spread  Every run prints its minimum and maximum    Latency figures of every run
                of 0, and a back-pressure run that prints   over blocks without contention.             with uncontended blocks
                20 cycles fails a correct design.
R12   high      PHASE 0, bx 4, fg (0,0), bg (174,0): the    The span rule counts the smaller origin's   Bench run ``range``; model
                frame n+2 origins 31 and 118 differ by 87,  offset in its 32-pixel group:               self-test
                but both patches need words with            (Xb - Xa) + (Xa mod 32) > 117 is out of
                x[6:5] = 0, so no fill makes both           range. The frame cache keeps the same
                resident.                                   rule.
R13   high      PHASE 0, bx 4, fg_x = 512, bg_x = -512:     The check compares the full                 Bench run ``range``; model
                origins held in 8 bits become equal in      displacements in at least 11 signed bits.   self-test
                every frame, so the block is accepted       Origins are reduced modulo the window
                although the patches lie 256 to 512         only for SRAM addresses.
                columns apart.
====  ========  ==========================================  ==========================================  ===============================

2 Finding with no change
========================

The size ceiling of the locked limits allows 105,000 synthesized cells,
three times the planned count of 35,000. It stays as a ceiling, because synthesis
settings alone move the count by half. The planned size is held by
FILTER_COLS and by the cell counts per unit in the run records.

3 Findings on the speed-grade plan
==================================

The plan of release 1.5, the 1.25 GHz grade for 4K144, was read against
its budgets with cases worked from the records of releases 1.0 to 1.4.
The table gives each finding with the fix taken into the grade's
limits and targets and the check or run of release 1.5 that covers it.

====  ========  ==========================================  ==========================================  ===============================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  ===============================
S1    high      At 833 ps and 64 cycles a block the steady  The grade runs at 800 ps. The throughput    Sign-off goal ``blocks_per_us``
                rate is 18.75 M blocks/s against 18.662     goal carries the refill: a steady rate of   (19.531 in run F10); frame
                for 4K144, which leaves 0.5% of the frame   at least 18.662 x 1.03125 = 19.246 M        budget in the integration
                (about 42,000 cycles), while the row        blocks/s (19.531 at 800 ps).                notes, section 14.2
                refills take 259,200 cycles a frame. A
                goal on the steady rate alone passes.
S2    high      Port paths lose the whole 143 ps and no     The port paths are a path class of their    Path classes of release 1.4's
                balancing of stages helps them: the skid    own in the plan, and an RTL change is       layout at 800 ps and of each
                buffer's gate enables read -24.8 ps at      allowed there where every port keeps its    layout stage (``make
                800 ps on release 1.4's layout. Port        cycle behaviour.                            sg-paths-14``, ``make
                registers must also stay near the mean                                                  sg-path-classes``); cross
                clock arrival.                                                                          bench runs 1.4/1.5
S3    medium    A setup goal of +10 ps is below the 14.6    Setup at SS at least +15 ps.                Sign-off goal on setup; the
                ps by which the block's timing model and                                                views check (model against
                the flat block differ at a port, so a port                                              the flat block)
                signed off at +10 ps can read -4.6 ps at
                the top.
S4    high      A cell-power cap of 14.0 mW at 833 ps left  The cap is 15.5 mW at 800 ps: 14.39 mW      Sign-off goal
                0.18 mW over release 1.4's power scaled by  from release 1.4 scaled by the clock and    ``cell_power_mw`` with the
                the clock, less than the 0.30 mW that RVT   about 1.1 mW for the grade's Vt, sizes and  workload's power test; power
                registers saved in release 1.2.             adders.                                     breakdown by group
S5    medium    A pending row that matches every item of    The locked pending list holds three rows:   The lock check
                every configuration lets a regression of a  any item of ``kalonji_occ-sg`` while the
                signed-off release be listed as pending     grade is under way, release 1.2's power
                without a lock failure.                     goal, and the proof's condition on
                                                            register copies.
====  ========  ==========================================  ==========================================  ===============================

The plan of release 1.6, release 1.4's function on an outline turned
for an east-facing slot, was read against its budgets with cases
worked from the records of releases 1.0 to 1.5. The table gives each
finding with the fix taken into the derivative's plan, limits and
targets, and the check or run of release 1.6 that covers it.

====  ========  ==========================================  ==========================================  ===============================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  ===============================
T1    high      The SRAM halos leave 150 rows (40.5 um) in  The band is planned over its full width     ``make east-band-density`` at
                the middle band, about 3,850 um2 beside     (6,176 um2, 44%), with the filters of       global placement, placement
                the SRAM pairs. The four lanes' filters     lanes 1 and 2 and the centre SAD east of    and global route against a
                and three SADs need about 2,690 um2 once    the pairs, and the band's density is        bound of 50% (run H1); the
                placed, 70% against a placement density     bounded from the synthesized units placed   congestion report of global
                of 62%, so the spill would push lanes 1     there (plan, section 14.3).                 route
                and 2 and the centre SAD into the east
                strip.
T2    medium    With every lower edge on a multiple of      The snap rule by orientation: R0 and MY on  The floorplan stage and ``make
                0.048 um, an MX south-row SRAM puts         a multiple of 0.048 um, MX and R180 on      east-check-floorplan`` (every
                rd_out[0] at 86.100 um, between two M4      0.024 um plus a multiple of 0.048 um.       SRAM signal pin on an M4 track,
                tracks: all 1,068 signal pins of the south                                              and its fault with a south-row
                row half a pitch off.                                                                   SRAM 0.024 um off); router
                                                                                                        markers at detailed route
T3    medium    Moving the landing entry's clock to the     The landing entry clocks at most 13 ps      ``make east-skid-arrivals``
                mean takes 23 ps off its launch and sends   ahead of the older entry at FF, and the     (lead at FF on the sign-off
                the landing-to-older-entry hold to -4.2 ps  move is judged on the whole skid-buffer     parasitics) and ``make
                on all 267 older-entry inputs: the delay    class at FF with its hold buffers counted   east-skid-class``, before and
                cells move inside the skid buffer instead   as one class.                               after (run H1)
                of going away.
T4    low       35 clock, reset and scan pins at 1.92 um    The 35 pins lie on the west edge in the     ``make east-check-floorplan``
                span 65.3 um against 40.5 um of middle      middle band at 1.056 um (35.9 um in all).   (side, band and pitch); router
                band, so six pins at each end would face                                                markers
                SRAMs that stand against that edge.
T5    low       A throughput goal on the steady rate alone  The derivative's locked goal is at least    Sign-off goal ``blocks_per_us``
                passes a 67-cycle block, which needs        16.038 M blocks/s in steady state.          of ``kalonji_occ-east``
                8,942,400 cycles a frame against the                                                    (16.569, run H1)
                8,837,044 of 120 Hz.
====  ========  ==========================================  ==========================================  ===============================

The plan of release 1.7, release 1.4's function with each frame window
in one 256x256 SRAM on release 1.4's outline and pins, was read against
the requirements, the plan, release 1.4's specification and RTL, the
locked bench and the macro views, with cases worked by hand. The table
gives each finding with its fix and the check or run of release 1.7
that covers it.

====  ========  ==========================================  ==========================================  ===============================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  ===============================
U1    high      A barrier released by the spacing count at  The barrier is split: the packet leaves     Bench cases fence (both barrier
                48 cycles lets the beats behind its mark    once every beat up to its mark is written,  orders, beats that rewrite the
                overwrite bg rows 4 to 10 of the block      and a fence counter holds every lane write  block ahead's last bg rows)
                ahead, which are read up to I + 69;         until the final read of the last block      and pace (a barrier after every
                waiting for the final read instead holds    issued before it (interface, section        block), both rules checked on
                the next block to I + 70 (15.15 M           8.5).                                       the SRAM model's write edges
                blocks/s).
U2    medium    Lanes that straddle differently read at     The derivative's bench takes a block's      Bench case rows (bx 3 with fg
                different cycles, and the locked bench's    start and end from its main reads in slots  (8, 0); bx 4 and 5), reset run
                read record and start check fail a          0 and 21, tags first-word reads and takes   offsets from the final read;
                correct design; the timed resets miss the   its reset offsets from the slot schedule    ``make m256-bench-diff``
                13 cycles after the final read.             (verification, section 14.1).
U3    medium    With one-entry lane write buffers a beat    Two beats a lane: release 1.4's buffer and  Goals straddle_blocks_per_us
                blocks the skid head at each short slot:    the lane's write-data register as a staged  and straddle_fill_blocks_per_us
                62 beats in 64 cycles, or 67 cycles a       entry, with the short slots 11 apart        (16.569 each, 1.000 beats a
                block with the short slots adjacent.        (plan, section 15.3).                       cycle, run J1a)
U4    low       A result enters the output buffer at        A third output entry and its credit; a      Bench case pace (res_ready low
                I + 82, so with two entries it must be      result can wait 109 edges.                  for 46, 47 and 67 cycles, no
                taken within 45 edges where release 1.4                                                 block delayed)
                allows 66.
U5    low       The plan counted four macro clock pins in   Text corrected: five.                       None needed; the sign-off
                the timing view; there are five.                                                        timing runs charge all five
====  ========  ==========================================  ==========================================  ===============================

4 Findings on the SRAM clock-gating plan
========================================

The plan's section on release 1.8, release 1.7 with each SRAM clock pin
behind a clock gate of its own, was read against the requirements, the
plan, release 1.7's RTL, bench and clock-tree stage, its run record and
the macro views, with cases worked by hand and no flow run. All three
findings concern how the gate reaches the layout. The table gives each
finding with the fix taken into the plan and the check or run of
release 1.8 that covers it.

====  ========  ==========================================  ==========================================  ===============================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  ===============================
V1    high      The clock stage of releases 1.0 to 1.7      The gate becomes part of the hand-built     Routed proof against the gated
                takes the clock pin of every SRAM (block)   feed (feed, gate, BUFx12f driver, pin).     RTL, both steps exit 0 in run
                instance off the clock net before the tree  The stage finds each gate from its macro's  K1y. Each macro's clock-pin
                is built and hangs each pin on a new        clock pin and takes the gate, not the pin,  count in K1y's power run equals
                BUFx12f driver fed from an ungated          off the clock net before the tree is        the enable cycles counted in
                register leaf. Kept as it is, the stage     built. After the tree it connects the feed  the RTL workload run (``make
                leaves the wrapper's gate without its only  to the gate's CLK and the gate's output     gated-sram-edges``). The clock
                load, so every macro runs in every cycle    through the driver to the pin.              stage refuses a macro pin that
                in the final netlist (power near 73.7 mW                                                is not driven by a BUFx12f
                against a target near 67.4 mW) and the                                                  whose input is its own gate.
                netlist's macro clocks no longer match the
                RTL.
V2    high      With the gate's output as its only driver,  The gate drives the BUFx12f that stands     Clock-slew check at every
                the macro clock pin is a one-sink net that  beside the pin and never drives the pin     corner and mode on release
                the tree builder skips, so an ICGx1 drives  itself.                                     1.8's final layout, with the
                the 25 fF pin. That gives about 290 ps of                                               SRAM driver pins counted. It
                slew and 144 ps of delay at SS (133 and 67                                              stops unless it finds exactly
                ps at FF), above both the 60 ps clock-slew                                              five SRAM clock pins and ten
                limit and the 227 ps of the macro view.                                                 driver pins. In run K1y the ten
                The clock-slew check expects ten SRAM                                                   driver pins reach 35.2 ps and
                driver pins and would find none.                                                        the five SRAM clock pins 26.8
                                                                                                        ps at worst.
V3    high      The gate adds about 20 ps at FF ahead of    The feed is taken one level higher, or its  SRAM-input hold reports of the
                the driver (about 55 ps without the         repeaters are shortened, until the macro    clock-tree stage
                driver), and every SRAM input (4 x 266 +    edge arrives at FF where release 1.7's      (``cts/sram_hold.txt``) and of
                74 pins) has 50 ps of hold. Release 1.7's   did. The SRAM-input hold class before       the route stage before repair
                margin on these inputs was not traced.      repair is a pass or fail figure of the      (``route/sram_hold.txt``)
                Release 1.4 needed 335 SRAM-input hold      first clock-tree run (no SRAM input under   against release 1.7's. The 10
                buffers, and moving its feed by one level   10 ps), and setup at SS is checked against  ps bar at the clock-tree stage
                changed that count by 210. A shift of 55    +25 ps in the same run.                     is missed on lanes 2 and 3
                ps would leave about 250 inputs failing,                                                (runs K1a to K1i and K1u). At
                which would break the bound of 2,200 hold                                               sign-off in run K1y 236 hold
                buffers and the cell-area target of                                                     buffers stand on SRAM inputs,
                5,859.2 um2.                                                                            and the 1,116 hold buffers in
                                                                                                        all and the cell area of
                                                                                                        5,857.5 um2 are within their
                                                                                                        bounds.
====  ========  ==========================================  ==========================================  ===============================

The reading found the rest of the section correct: the two enable
registers pass exactly the edges at which ce_in is high, no logic uses
rd_out after an edge at which its macro is idle, both enables are
cleared in reset so that no macro edge falls in reset, ce_in stays low
in shift while the test enable opens the gate, configuration packets
and barriers leave the SRAM enables alone, and both the estimate of
about 6 mW and the target's 10% margin hold.

5 Findings on the plan for the first chip's gated SRAM clocks
=============================================================

The plan's section on release 1.9, release 1.4 with each of its nine
SRAM clock pins behind a clock gate of its own, was read against the
requirements, the plan, release 1.4's RTL and patches, release 1.8's
overlay, the clock and route stages, the run records of releases 1.0,
1.4, 1.7 and 1.8 and the cell library, with cases worked by hand and
no flow run. Both findings concern how the SRAM-input hold is kept and
judged. The table gives each finding with the fix taken into the plan
and the check or run of release 1.9 that covers it.

====  ========  ==========================================  ==========================================  ===============================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  ===============================
W1    high      Release 1.4's clock stage already feeds     The gate takes the driver's place: a        Clock stage of run M1b: every
                each lane from the earliest free-clock      strong clock gate (ICGx8DC) beside each     pin on its own ICGx8DC, fed
                buffer, so there is no earlier tap, and     SRAM clock pin drives the pin itself, and   from the end of its lane's
                release 1.8's rule drops a repeater only    the BUFx12f goes. The last span's slew is   feed, or the stage stops. The
                under 12 ps of hold, which one- and         checked again at the gate's larger clock    SRAM-input class per macro at
                two-span feeds cannot give without 58 to    pin; release 1.8's repeater rule is the     the clock stage and at global
                84 ps of slew. A gate added ahead of the    second step. Each macro is judged by its    route against release 1.4's
                driver keeps its 20 ps in every feed, and   SRAM-input margin at FF, not its edge.      (run record M1, sections 2 and
                the SRAM inputs lose about 20 ps, where     SRAM-class hold buffers may grow while      5): 201 and 212 inputs under
                release 1.0 paid 599 buffers for 4 ps.      all hold buffers stay within 2,200 and the  10 ps against 301 and 246.
                Matching the macro edge alone is also the   cell area within 5,962 um2, judged at       Clock slew at the 18 gate pins
                wrong measure, since a new tree moves the   global route.                               46.1 ps at worst (SS), the
                launching registers too.                                                                nine SRAM pins 35.7 ps. At
                                                                                                        sign-off 217 SRAM-input hold
                                                                                                        buffers (release 1.4: 335),
                                                                                                        2,071 in all and 5,849.0 um2.
W2    medium    The bar set release 1.9's first clock-tree  Stage with stage: release 1.4 is rebuilt    ``make dg-gated-reference``:
                run against release 1.4's state saved       in a scratch folder, its final DEF equal    release 1.4 rebuilt with its
                before hold repair, which in this flow      to release 1.4's, and reported at its       final DEF equal to run F13's,
                variant is the global-route database. The   clock stage and at global route before      reported at both stages by
                two stages read differently on one layout,  repair by one script; release 1.9 is        ``flow/sram_hold_trace.tcl``
                so a release as good as release 1.4 could   reported against each. The SRAM-input       (301 inputs under 10 ps at the
                fail by about 50 inputs and a worse one     report named a tracing script that was      clock stage, 246 at global
                pass. The SRAM-input report named a         not in the project: the script is written   route, an offset of 55 and 5.2
                tracing script that was not in the          and the reference corrected.                ps at the worst). ``make
                project.                                                                                dg-gated-sram-hold`` reports
                                                                                                        release 1.9 the same way; the
                                                                                                        script's reports equal the
                                                                                                        stages' own line for line.
====  ========  ==========================================  ==========================================  ===============================

The reading found the rest of the section correct: both banks of a lane
are always accessed together, so the shared enable loses no access;
nothing uses rd_out after an idle edge; no macro edge falls in reset;
in shift the test enable opens every gate while ce_in stays low, and in
capture each gate and ce_in follow the scanned enable register; the
clock gates are kept through synthesis, so a lane's two gates are not
merged; the gate's enable path, the SRAM read and input setup paths,
the views' 27.064 mW and the estimate of 11.5 to 12 mW with its 10%
margin; the cell power, cell area and IR drop with the stated SRAM
power unchanged; release 1.4's constraints and abstract.
