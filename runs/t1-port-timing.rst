.. ==================================================================
.. t1-port-timing.rst   Port timing cases on every release's RTL
.. ==================================================================

==================================
Run T1: port timing on the RTL
==================================

``make port-timing`` ran the thirteen cases of the port timing
testbench on the RTL of releases 1.0, 1.1 (whose RTL release 1.2
shares), 1.3, 1.4, 1.5, 1.6, 1.7, 1.8 and 1.9 at commit 3444cfa, one
simulation a case, in 110 seconds. Every simulation finished and gave
every figure of its case. The testbench drives the three streams and
``rst_n`` at the ports, with ``scan_en`` low, and counts rising edges of
``clk``. It reads the scheduler's issue, the result buffer's load and
the lane SRAM enables inside the block to place events that no port
shows, under the same names in every release.

Releases 1.0 to 1.6 and 1.9 gave the same figure in every case, and so
did releases 1.7 and 1.8. The table gives the figures of the two groups.

=====================================================  ================  ==========
Figure                                                 1.0 to 1.6, 1.9   1.7, 1.8
=====================================================  ================  ==========
Longest wait in the output buffer (edges from the      66                109
edge at which a result enters to the edge at which it
is taken) that delays no block, 30 blocks queued
Run end with one more edge of wait, and with two       +1, +2            +1, +2
Result spacing, a config packet behind every block     65                86
Issue to result                                        61                82
Four blocks of a row sweep, one barrier a group of     258               259
four blocks
Four blocks of the same sweep without barriers         256               256
Packet accepted into an empty FIFO to result           66                87
Pop that frees room to the waiting block's result      62                83
Marked beat that completes a barrier to the result     67                88
Beats taken behind a mark while the barrier packet     2                 2
is in the FIFO
Beats taken behind a mark by the final read ahead,     2                 10
beats in the rotation order
The same, every beat to one window                     2                 4
Beats behind a mark written before the final read      0                 0
ahead
100 reserved / config / barrier packets ahead of a     300 / 300 / 300   300 / 300 /
block, block idle (cycles of delay)                                      300
100 reserved / config / barrier packets between two    239 / 298 / 284   239 / 319 /
blocks (cycles of delay to the second)                                   303
10, 50, 100 reserved packets sent back to back ahead   16, 76, 151       16, 76, 151
of a block: delay from the block's transfer
The same from the first packet's transfer              30, 150, 300      30, 150, 300
=====================================================  ================  ==========

In the reset case ``rst_n`` was low at three edges, high at one and low
at three again. Both readies fell after R + 2, rose after F + 2, fell
after R' + 2 = F + 3 and rose after F' + 2, and ``res_valid`` stayed
low. A block after the two resets gave the same result as after one,
while a block with PHASE 3 before them gave another, so no register
kept its value across the second reset. The block-issue figures were
taken over five kinds of block (whole-sample, half-sample, out of
range, far-apart vectors, and rows straddled in releases 1.7 and 1.8),
each giving the same count.

A barrier packet behind a block holds the head until the reads ahead
are done in releases 1.0 to 1.6 and 1.9, and in releases 1.7 and 1.8
until its mark can be written, which the fence holds to the final read.
That, and the config packet's wait for the results in flight (61 or 82
cycles after issue), is why the packets between two blocks cost
different amounts while each costs three cycles with the block idle.

Not measured: 100 barrier packets whose marks were all accepted before
them, since the fill port takes only the pending mark and the two beats
of its skid buffer behind it. The marks were instead sent as the
barriers reached the head, at three cycles a packet. The figures are
of the RTL alone. No gate-level netlist was run.

The interface specification gives these figures in sections 1, 3, 4,
6 and 8.5, and the integration notes in sections 5, 14.2 and 16.3.
