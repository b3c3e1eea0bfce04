.. ==================================================================
.. interface.rst   Kalonji-OCC ports, packets, registers, ordering
.. ==================================================================

=================================
Kalonji-OCC interface
=================================

Kalonji-OCC labels each 8x8 block on a motion boundary of a 3840x2160
frame as normal, covered or uncovered. It takes a foreground and a
background vector for the block, gathers an 11x11 luma patch along each
vector from the windows of frames n-1, n, n+1 and n+2, interpolates a
6x6 match area at half-sample precision, forms three sums of absolute
differences for each vector and compares them with programmable
thresholds. This document gives everything that is seen at the ports,
fully enough to verify the block from.

1 Clock and reset
=================

The block has one clock, ``clk``, at 1.06 GHz (943 ps). Every port is
sampled or driven on its rising edge.

``rst_n`` is active low and asynchronous at the port. It is synchronized
inside by two flip-flops, so its effect is counted from R, the first
rising edge at which ``rst_n`` is sampled low, and from F, the first
rising edge at which it is sampled high again. The minimum reset length
is three cycles: ``rst_n`` must be low at three consecutive rising
edges. ``rst_n`` may be high at a single edge between two resets, and
each acts as the table gives. The table below gives the edges at which
the reset acts.

=====================  ===========================================================
Edge                   Effect
=====================  ===========================================================
R + 2                  Last edge at which a transfer can complete on any port.
                       ``fill_ready`` and ``vec_ready`` are low after it, and so is
                       ``res_valid``.
R + 3                  Every control register takes its reset value. Packets,
                       fill beats and results held inside are discarded.
F + 2                  ``fill_ready`` and ``vec_ready`` rise after this edge.
F + 3                  First edge at which a transfer can complete again.
=====================  ===========================================================

Between R + 2 and F + 3 no port completes a transfer. The SRAM contents
are kept through reset. A fill beat that was accepted before R + 3 and
not yet written may be written or dropped, and the order is free. A
result taken at R + 2 or earlier counts as delivered. The configuration
registers return to their reset values. The barrier counts return to zero
on both sides, so the frame cache must restart its barrier numbering.

2 Ports
=======

All ports are listed below. Widths are fixed. Bus bits are ordered LSB
first from west to east on the south edge.

==============  =====  =====  ==================================================
Port            Dir    Width  Description
==============  =====  =====  ==================================================
clk             in     1      Core clock
rst_n           in     1      Reset, active low, asynchronous
fill_valid      in     1      Fill beat valid
fill_ready      out    1      Fill beat accepted when both are high
fill_frame      in     2      Window: 0 = n-1, 1 = n, 2 = n+1, 3 = n+2
fill_addr       in     8      Word-pair address {y[5:0], x[6:5]}
fill_last       in     1      Barrier mark (section 6)
fill_data       in     256    32 pixels of one row, pixel i at bits 8i+7:8i
vec_valid       in     1      Vector packet valid
vec_ready       out    1      Vector packet accepted when both are high
vec_data        in     64     Block, configuration or barrier packet
res_valid       out    1      Result valid
res_ready       in     1      Result taken when both are high
res_data        out    104    Result (section 5)
scan_en         in     1      Scan shift enable, held low in functional mode
scan_in         in     16     Scan chain inputs
scan_out        out    16     Scan chain outputs
==============  =====  =====  ==================================================

The three streams use the usual valid/ready handshake. A transfer
completes at a rising edge where valid and ready are both high. Once
valid is high it stays high, with its data unchanged, until the transfer
completes. ``fill_ready`` and ``vec_ready`` come from registers.
``res_valid`` and ``res_data`` come from registers, and ``res_data`` holds
while ``res_valid`` is high and ``res_ready`` low.

3 Windows and fill
==================

Each frame has a window of 128x64 pixels. Pixel (x, y) of the frame is
held at window position (x mod 128, y mod 64). A fill beat writes 32
pixels of one window row: the pixels at window columns 32a to 32a+31 of
row y, where ``fill_addr`` = {y[5:0], a[1:0]}. Pixel i of the beat is
column 32a + i. Pixels 0 to 15 go to bank 0 and pixels 16 to 31 to
bank 1, both at address ``fill_addr``.

The frame cache keeps the window region that a block needs resident and
pads the frame edges itself. A later beat to the same word replaces the
earlier one. Beats to one window are written in the order in which they
are accepted.

The port accepts one beat per cycle. Each window writes its beats in
cycles in which it is not read, so the sustained rate depends on the
beat order. The beats should rotate over the windows (n-1, n, n+1, n+2,
n-1, ...). In that order every window gets one beat in four cycles and
the port takes a beat in every cycle, also while blocks are read, except
where a barrier holds the beats behind its mark (section 7.1). A row
sweep that moves the windows 8 columns a block needs 64 beats a block
(4 frames x 8 columns x 64 rows / 32 pixels), which is 100% of the port
at one block every 64 cycles and 94% at 15.552 M blocks/s. When the
sweep refills words that later blocks read, it needs barriers: with one
32-column group of the four windows refilled every four blocks and one
barrier a group, four blocks take 258 cycles instead of 256, 2 cycles a
barrier (3 cycles and 259 in releases 1.7 and 1.8).

When every beat goes to one window, that window can take one beat only
in cycles in which it is not read. During the 44 cycles of a block's
reads it is read in every other cycle, so the port then takes about one
beat every two cycles.

4 Vector stream
===============

Every 64-bit packet on ``vec_data`` carries its type in bits 63:62. The
types are listed below.

======  ==========  =============================================================
Type    Packet      Fields
======  ==========  =============================================================
00      block       bx[61:53], by[52:44], fg_x[43:33], fg_y[32:22],
                    bg_x[21:11], bg_y[10:0]
01      config      register index [61:56], value [15:0]
10      barrier     none
11      reserved    none, the packet is accepted and discarded
======  ==========  =============================================================

bx and by are the block's column and row in 8-pixel units (unsigned).
The vector components are signed two's complement quarter samples of
motion from frame n to frame n+1. Bits that no field of a packet's type
uses are ignored in every packet type.

Packets are handled in stream order. The FIFO behind the port holds at
least 256 packets. ``vec_ready`` stays low only while the FIFO is full,
for example when ``res_ready`` stays low. It can also fall for single
cycles during a burst of packets, because reads of the vector SRAM take
priority over its writes.

The FIFO reads at most one packet from its SRAM every three cycles, so
a config, barrier or reserved packet holds the head of the FIFO for
three cycles once it may leave. A reserved packet may leave at once, a
config packet when every block ahead has its result in the output
buffer (section 7), and a barrier packet as section 7.1 gives. With no
block in flight, n such packets ahead of a block delay it by 3n cycles.
Behind a block they leave while it runs, so 100 reserved packets
between two blocks delay the second by 239 cycles, and 100 config
packets by 298 (319 in releases 1.7 and 1.8). Sent back to back on the
port ahead of a block, n reserved packets delay its result by 3n cycles
counted from the first packet's transfer, which is 16, 76 and 151
cycles from the block's own transfer for n = 10, 50 and 100.

4.1 Configuration registers
---------------------------

A config packet writes the register that its index names, with the low
bits of its value. Writes to indexes 5 to 63 are ignored. A config packet
takes effect for every block behind it in the stream and for no block
ahead of it. The packet waits until every block ahead has delivered its
result into the output buffer, so that each block sees one set of
registers. The core reset sets every register to its reset value. The
registers are listed below.

=====  ============  =====  =======  ================================================
Index  Register      Bits   Reset    Description
=====  ============  =====  =======  ================================================
0      PHASE         4      8        Interpolation phase in sixteenths of a frame
1      CENTER_MAX    14     360      Centre match error that makes a block normal
2      MATCH_MAX     14     720      Largest past or future error of a match
3      MARGIN        14     360      Smallest error difference for a label
4      FORCE_NORMAL  1      0        Labels every block in range normal while set
                                     (value bit 0; release 1.3)
=====  ============  =====  =======  ================================================

FORCE_NORMAL lets the interpolator fall back to plain blending where the
occlusion labels misbehave. It exists from release 1.3 on. Releases 1.0
to 1.2 ignore writes to index 4, as they do those to indexes 5 to 63,
so a stream that never writes index 4 gets the same results from every
release.

5 Function
==========

5.1 Vector placement
--------------------

Frame n+k, k in {-1, 0, 1, 2}, is window k+1. In that frame a vector
component v gives the scale s = 16k - PHASE sixteenths and the product
p = v * s. The displacement in half samples is::

    d = sign(p) * ((|p| + 16) >> 5)

which is p / 32 rounded to the nearest integer with ties away from zero.
The integer displacement is i = d >> 1 (arithmetic shift) and the half
flag is h = d & 1. For v = -2 and s = 8, p = -16 and d = -1, so i = -1
and h = 1 (-0.5 pixel).

The patch origin in frame n+k is::

    X = 8 bx - 1 + i_x,     Y = 8 by - 1 + i_y

as signed integers of at least 14 bits (8 bx reaches 4088), and the window position of the
origin is (X mod 128, Y mod 64). The patch covers window columns X to
X + 10 and rows Y to Y + 10, taken modulo the window size.

5.2 Window range check
----------------------

The fg and bg patches of a frame must be resident in the window at the
same time. A window holds 64 consecutive rows and 128 columns made of
four aligned 32-pixel groups. For each frame, let Xa and Ya be the
smaller of the two origins' X and Y, and Xb and Yb the larger, chosen
for each axis on its own. Xa mod 32 is the non-negative remainder
(Xa[4:0]). The block is out of range when, in any frame, ::

    (Xb - Xa) + (Xa mod 32) > 117     or     Yb - Ya > 53

with the differences taken on the full displacements (i_x and i_y of the
two vectors), never on window positions. An out-of-range block is
labelled 11. Its SADs are computed from the window as it is read, and
its timing is the same as for any other block. The frame cache must keep
both patches of every block resident under the same rule.

5.3 Window read
---------------

A patch row at window column x0 (0 to 127) and row y reads bank 1 (odd
words, window columns with x[4] = 1) at address {y, x0[6:5]} and bank 0
at address {y, (x0[6:5] + x0[4]) mod 4}. When x0[4] is 0 the 32 bytes
are {bank 1, bank 0} (bank 0 in the low half), and when x0[4] is 1 they
are {bank 0, bank 1}. The row's 11 pixels are bytes x0[3:0] to
x0[3:0] + 10 of that 32-byte value. The effect is that pixel j of the row
is window column (x0 + j) mod 128 for j = 0 to 10.

5.4 Interpolation
-----------------

Let p[r][c], r and c from 0 to 10, be the patch of one vector in one
frame. The horizontal stage gives, for r from 0 to 10 and c from 0 to 5, ::

    H[r][c] = p[r][c] - 5p[r][c+1] + 20p[r][c+2] + 20p[r][c+3]
              - 5p[r][c+4] + p[r][c+5]        when h_x = 1
    H[r][c] = 32 p[r][c+2]                    when h_x = 0

The vertical stage gives the sample S[r][c], r and c from 0 to 5, ::

    t = H[r][c] - 5H[r+1][c] + 20H[r+2][c] + 20H[r+3][c]
        - 5H[r+4][c] + H[r+5][c]
    S[r][c] = clip((t + 512) >> 10)           when h_y = 1
    S[r][c] = clip((H[r+2][c] + 16) >> 5)     when h_y = 0

where clip limits to 0..255 and >> is an arithmetic shift. These are the
H.264 luma values b, h, j and the integer sample G exactly, as defined
by the half-sample interpolation of ITU-T H.264, section 8.4.2.2.1.

5.5 Match errors and label
--------------------------

For each vector, with S_k the 6x6 samples of frame n+k, ::

    P = sum |S_-1 - S_0|,   C = sum |S_0 - S_1|,   F = sum |S_1 - S_2|

over the 36 samples, each at most 9180 and 14 bits wide. The label is
decided by the first row of the table below whose condition holds, with
the differences taken as signed values of 15 bits so that no sum wraps.
Equal past and future background errors give no evidence of which side
is occluded, so such a block in range is labelled normal at any MARGIN.

======  ===========  ============================================================
Label   Name         Condition
======  ===========  ============================================================
11      range        The block is out of range (section 5.2)
00      normal       FORCE_NORMAL is 1 (release 1.3)
00      normal       C_fg <= CENTER_MAX or C_bg <= CENTER_MAX
01      covered      P_bg <= MATCH_MAX and F_bg - P_bg >= MARGIN and F_bg > P_bg
10      uncovered    F_bg <= MATCH_MAX and P_bg - F_bg >= MARGIN and P_bg > F_bg
00      normal       otherwise
======  ===========  ============================================================

The table states the rule of release 1.3. Release 1.0 has neither
F_bg > P_bg nor P_bg > F_bg in its rows, so with MARGIN 0 and
P_bg = F_bg both middle rows hold there, and a block that no centre
error makes normal is labelled 01. With MARGIN 1 or more the two
releases give the same label to every block. Releases 1.0 to 1.2 have
no FORCE_NORMAL row. The errors and the block position in the result
do not depend on FORCE_NORMAL. The rule of each release is listed
below.

=======  ==========================  =====================================
Release  Tie of P_bg and F_bg        FORCE_NORMAL (index 4)
=======  ==========================  =====================================
1.0      01 at MARGIN 0              none, writes ignored
1.1      00 at every MARGIN          none, writes ignored
1.2      00 at every MARGIN          none, writes ignored
1.3      00 at every MARGIN          register, reset 0
=======  ==========================  =====================================

5.6 Result
----------

Each block packet gives one result, in stream order. Its fields are
listed below.

==========  =========  ===================================================
Bits        Field      Description
==========  =========  ===================================================
1:0         label      Section 5.5
10:2        bx         From the block packet
19:11       by         From the block packet
33:20       P_fg       Past error of the fg vector
47:34       C_fg       Centre error of the fg vector
61:48       F_fg       Future error of the fg vector
75:62       P_bg       Past error of the bg vector
89:76       C_bg       Centre error of the bg vector
103:90      F_bg       Future error of the bg vector
==========  =========  ===================================================

6 Timing of blocks
==================

With FILTER_COLS at 3 or 4, a block reads one patch row every two
cycles in every window at once: the 11 fg rows, then the 11 bg rows. It
takes 44 cycles, and a new block can start every T = 64 cycles. With
FILTER_COLS at 2 a row takes three cycles and T = 128. Blocks start at
most once every T cycles. The next block starts (issues) as soon as T
has passed, its packet is at the head of the FIFO, and the output buffer
has room for its result and every result still in flight. The sustained rate is
one block every 64 cycles, 16.56 M blocks/s at 943 ps.

The latency L is counted from the rising edge at which the SRAMs sample
a block's final window read (its last bg row) to the rising edge after
which ``res_valid`` is high with that block's result. It is one fixed
count whenever ``res_ready`` is high and the output buffer is empty:

===========  ========  =====
FILTER_COLS  T         L
===========  ========  =====
2            128       14
3, 4         64        13
===========  ========  =====

When ``res_ready`` is held low, the output buffer holds two results.
Blocks then stop starting, and packets wait in the FIFO. No result is
lost or repeated. A result taken at most 66 edges after the edge at
which it enters the buffer delays no block at the full rate. This and
the figures below are for FILTER_COLS at 4, with which every release is
built.

Seen from the ports, a block issues at the edge I given below for the
event that last held it, and its result is at the port after the edge
given, with ``res_ready`` high from then on. The figures hold for every
kind of block (in range, out of range, with whole-sample or half-sample
vectors, and in releases 1.7 and 1.8 with straddled rows). They, and the
cycle counts of sections 3, 4 and 8.5 for barriers, packets and beats,
were measured on each release's RTL by ``make port-timing`` (run record
T1).

=============================================  =========  ==================  ==================
Event that last held the block                 Issue      Result, releases    Result, releases
                                                          1.0 to 1.6 and 1.9  1.7 and 1.8
=============================================  =========  ==================  ==================
Its packet accepted at edge A into an empty    A + 5      A + 66              A + 87
FIFO, no block in flight
Pop at edge X that frees room in the output    X + 1      X + 62              X + 83
buffer
Marked beat accepted at edge M that completes  M + 6      M + 67              M + 88
the barrier ahead of it
Issue at edge I                                I          I + 61              I + 82
=============================================  =========  ==================  ==================

7 Ordering
==========

The table below gives the outcome wherever two requests can meet on one
address or resource.

===================================  ===========================================
Requests                             Outcome
===================================  ===========================================
Fill write and window read, one      The read goes first. The beat waits in the
window, one cycle                    window's write buffer for a cycle without
                                     a read.
Two fill beats to one word           The later accepted beat is kept.
Fill beat to a word that a block     The order is free: the block sees the old
between two barriers reads           or the new word. A patch row reads the
                                     words at both of its bank addresses.
Block ahead of the first barrier     The order is free against every fill
                                     beat, since no barrier orders them.
FIFO write and FIFO read on the      The read goes first. Packet order is kept.
vector SRAM
Config packet and blocks in flight   The config waits until every block ahead
                                     has its result in the output buffer.
Barrier packet and fill mark         Barrier k pairs the k-th barrier packet
                                     with the k-th beat that has
                                     ``fill_last`` high, in either order.
``res_ready`` low                    Results stay in the output buffer, blocks
                                     stop starting, nothing is lost.
Reserved packet (type 11)            Accepted and discarded.
Out-of-range block                   Label 11, same timing as other blocks.
Reset in mid-transfer                Section 1.
===================================  ===========================================

7.1 Barriers
------------

Barrier k is formed by the k-th barrier packet on the vector stream and
the k-th fill beat that has ``fill_last`` high. It guarantees two things.

* Every fill beat up to and including the k-th marked beat is written
  before any window read of a block behind the k-th barrier packet.
* Every window read of the blocks ahead of the k-th barrier packet is
  done before any fill beat behind the k-th marked beat is written.

The packet and the marked beat can arrive in either order, with blocks
or no blocks between barriers, and with barriers back to back. Blocks
behind the packet wait for the mark, and beats behind the mark wait for
the packet and the reads ahead of it, so ``fill_ready`` can fall after
a marked beat. The frame cache uses this to fill the next region while
the present one is read.

8 Release 1.7: one SRAM a window
================================

Release 1.7 has release 1.4's function, ports, port timing, modes and
scan, and holds each frame window in one 256x256 SRAM instead of two
256x128 SRAMs. Every result equals release 1.4's for every stream, T
stays 64 and L stays 13. This section gives what differs inside and at
the ports. Sections 1 to 7 hold wherever it says nothing else.

8.1 Word map
------------

Word {y[5:0], a[1:0]} of a window holds window columns 32a to 32a + 31
of row y, pixel i at bits 8i+7:8i, which are release 1.4's bank-0 word
in the low half and its bank-1 word in the high half. A fill beat is one
word and is written whole at ``fill_addr``.

8.2 Straddled rows
------------------

A patch row at window column x0 (0 to 127) and row y starts at byte
s = x0[4:0] of word w0 = x0[6:5]. When s is 21 or less the row lies in
word {y, w0}, which is read once (the main read). When s is 22 or more
the row straddles two words. Word {y, w0} is read first and its bytes 22
to 31 are kept, and word {y, (w0 + 1) mod 4} is the main read. The row's
32-byte value has bytes 0 to 21 from the main word, and bytes 22 to 31
from the kept bytes of a straddled row or from the main word otherwise.
Pixel j of the row is byte (s + j) mod 32 of that value, so it is window
column (x0 + j) mod 128 as in section 5.3. Each vector straddles or not
in each frame on its own, so a window is read 22, 33 or 44 times a
block.

8.3 Slot schedule
-----------------

Let I be the rising edge at which a block issues. Its 22 patch rows (fg
rows 0 to 10, then bg rows 0 to 10) are read in slots 0 to 21, the same
in every window and every block. Slots 10 and 21 last two cycles and the
others three, so the slots take 20 x 3 + 2 x 2 = 64 cycles and the two
short slots stand 11 slots apart either way round. Slot k starts at
edge c(k) = I + 6 + 3k for k up to 10 and at I + 5 + 3k from slot 11 on.
The table below gives the reads of a slot. A read at edge c is sampled
by the SRAM at that edge.

==========  =========================================================
Edge        Read
==========  =========================================================
c(k)        First word of a straddled row, in that window only
c(k) + 1    Main word, in every window at once
c(k) + 2    None (three-cycle slots)
==========  =========================================================

The main reads fall at I + 7, I + 10 to I + 37 (slot 10), I + 39 and so
on to I + 69 (slot 21). A block's final read is its slot-21 main read at
I + 69, and L is counted from it, so with an empty output buffer and
``res_ready`` high ``res_valid`` rises with the result after I + 82. The
next block can issue at I + 64, and its slot 0 starts at I + 70.

8.4 Fill writes
---------------

A window writes a beat in any cycle in which it is not read. Each
window has a write buffer of two beats behind the port's two-beat skid
buffer, and beats to one window are written in the order in which they
are accepted. With every row straddled a window has 20 free cycles a
block, three apart, and five apart across slots 10 and 11 and across
slot 21 and the next block's slot 0. With the beats in the rotation
order each window gets one beat in four cycles, so the port takes a beat
in every cycle of a row sweep without barriers whether or not rows
straddle. When every beat goes to one window, that window takes a beat
only in its free cycles, at least 20 in 64 cycles while blocks are read.

``fill_ready`` can fall in other cycles than in release 1.4 when beats
contend with reads. The beats written and their order in each window are
the same.

8.5 Barriers, configuration and results
---------------------------------------

The two rules of section 7.1 stand. A barrier packet leaves the FIFO as
soon as its marked beat and every beat ahead of it have been written,
without waiting for the reads of the blocks ahead, so the block behind
it can issue 64 cycles after the block ahead. While the barrier packet
is in the FIFO the port takes only the two beats of its skid buffer
behind the mark, as in release 1.4. Once the packet has left, beats
behind the mark enter the write buffers, so that by the final read of
the blocks ahead the port has taken ten beats behind the mark with the
beats in the rotation order, and four when every beat goes to one
window. None of them is written before the final read of every block
that issued before the packet left. Release 1.4 takes only the two
until the reads of the blocks ahead are done. A straddled row reads two
words in consecutive cycles, and it can see one word old and the other
new only where section 7 already leaves the order of a beat and a read
free.

A config packet still waits until every block ahead has its result in
the output buffer. The results now come 82 cycles after issue instead of
61, so a config packet behind a block costs 21 cycles more than in
release 1.4.

The output buffer has three entries. A block starts only when the
output buffer has room for its result and for every result still in
flight, so with ``res_ready`` held low the buffer holds three results. A
result taken at most 109 edges after the edge at which it enters the
buffer delays no block at the full rate, counted as in section 6.

8.6 Sizing
----------

Release 1.7 is built with FILTER_COLS at 4 alone, and its RTL stops at
elaboration for any other value.

9 Release 1.8: gated SRAM clocks
================================

Release 1.8 has release 1.7's ports, timing at every port, T, L, slot
schedule and results, and its block works exactly as section 8
describes. Each of its five SRAM macros is clocked through a clock gate
of its own, enabled by the register that drives the macro's ce_in:

=============================  ===============  =============================
Macro                          Enable register  Accesses
=============================  ===============  =============================
u_laneN.u_sram.u_ram (N 0-3)   ``sram_enable``  Main reads, first-word reads
                                                of straddled rows, fill writes
u_vec_fifo.u_sram.u_ram        ``ram_enable``   FIFO reads and writes
=============================  ===============  =============================

The gate latches its enable while clk is low, so the macro receives
exactly the rising edges at which it samples ce_in high. In functional
mode no macro sees an edge with ce_in low. ce_in stays ``enable &
~scan_en``, and the gate's test enable is scan_en, as for every other
clock gate of the design. Every clock branch therefore runs in shift,
the shift mode's timing covers the macro clock pins as it covers the
registers, and no gate's latch holds an unknown scanned value while
shifting. The macro clocks outside functional operation are:

==========================  ====================================================
Condition                   Macro clocks
==========================  ====================================================
Reset                       Both enable registers are cleared, so the gates stay
                            shut and no macro gets an edge. Contents are kept.
Scan shift (scan_en high)   The test enable opens every gate. Each macro clock
                            runs in every cycle with ce_in held low (no access).
Scan capture (scan_en low)  Each gate and ce_in follow the scanned-in enable
                            register, so a macro is clocked exactly when enabled.
==========================  ====================================================

The macros cannot be reached from the ports in test, since the block
has no memory built-in self-test and no bypass, and a macro is clocked
only in cycles in which its enable register is set. A memory test at
the top must run through the functional ports (fill port writes and
block packets that read) or through scan capture cycles with the enable
register loaded high. The edges in shift come with ce_in low, and the
macro views charge them as clock power.

At the workload the gates remove, for each macro, the edges of the
cycles in which it is not accessed. The RTL workload run (``make
gated-sram-edges``) lasts 5,811 cycles, each of which clocks every
macro of release 1.7. At 2.69 pJ a macro clock cycle and 0.943 ns over
those cycles the counts predict the savings below. The power measured on release 1.8's layout is given
in the integration notes and in run record K1.

============  ================  =======  ===========  ==========
Macro         Edges at the pin  Removed  Cycles shut  Saving
============  ================  =======  ===========  ==========
Lane 0        3,586             2,225    38.3%        1.092 mW
Lane 1        3,784             2,027    34.9%        0.995 mW
Lane 2        3,773             2,038    35.1%        1.000 mW
Lane 3        3,498             2,313    39.8%        1.135 mW
Vector FIFO   146               5,665    97.5%        2.781 mW
All                                                   7.004 mW
============  ================  =======  ===========  ==========

10 Release 1.9: gated SRAM clocks on the first chip's release
=============================================================

Release 1.9 has release 1.4's ports, timing at every port, T, L and
results, and its block works exactly as sections 1 to 7 describe. Each
of its nine SRAM macros is clocked through a clock gate of its own,
enabled by the register that drives the macro's ce_in:

=====================================  ===============  ==========================
Macro                                  Enable register  Accesses
=====================================  ===============  ==========================
u_laneN.u_sram_even.u_ram (N 0-3)      ``sram_enable``  Row reads and fill writes
u_laneN.u_sram_odd.u_ram (N 0-3)       ``sram_enable``  The same cycles: both banks
                                                        of a lane share the enable
u_vec_fifo.u_sram.u_ram                ``ram_enable``   FIFO reads and writes
=====================================  ===============  ==========================

A fill beat writes both banks of a lane at one address and every row
read takes both, so the two banks of a lane are clocked in the same
cycles, each through its own gate. The gate latches its enable while
clk is low, so each macro receives exactly the rising edges at which it
samples ce_in high; in functional mode no macro sees an edge with ce_in
low. ce_in stays ``enable & ~scan_en``, and the gate's test enable is
scan_en. The macro clocks in reset, scan shift and scan capture, and
what a memory test at the top must know, are as section 9 gives them
for release 1.8, with nine macros in place of five: no edge in reset,
every macro clock running with ce_in held low in shift, and each gate
and ce_in following the scanned-in enable register in capture. The
macros are reached only through the functional ports or through
capture cycles with an enable register loaded high.

At the workload the gates remove, for each macro, the edges of the
cycles in which it is not accessed. The RTL workload run of release
1.4's bench (``make dg-gated-sram-edges``) lasts 5,790 cycles, each of
which clocks every macro of release 1.4. At 2.69 pJ a macro clock cycle
and 0.943 ns over those cycles the counts predict the savings below.
The power measured on release 1.9's layout is given in the integration
notes.

====================  ================  =======  ===========  ==========
Macro                 Edges at the pin  Removed  Cycles shut  Saving
====================  ================  =======  ===========  ==========
Each window bank      2,992             2,798    48.3%        1.379 mW
(eight alike)
Vector FIFO           146               5,644    97.5%        2.781 mW
All nine                                                      13.809 mW
====================  ================  =======  ===========  ==========
