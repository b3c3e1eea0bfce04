.. ==================================================================
.. e1-equivalence.rst   Proof of the placed and routed netlists
.. ==================================================================

==============================================
Run E1: equivalence of the layout netlists
==============================================

The stitched netlist was proved equal to the RTL from the start, but
the placed and routed netlists ended without an answer, with 445
registers unpaired. The placement stage copies 123 registers 345 times
to hold the register fanout at 32. The attempts were run on the placed
netlist of a flow copy at commit bef6997, byte-identical to run F1's,
and the routed netlist of run F1, at four threads. Their job settings,
times and the checker's messages are kept with the tools' log
excerpts. They are summed up below.

==================================  ==========================================  ======================
Attempts                            What was tried                              Result
==================================  ==========================================  ======================
1 to 4                              The placed netlist against the RTL, in the  No answer, 445 to 525
                                    mode meant for copied registers, in reset   registers unpaired
                                    mode, with and without the synthesis hints
5, 15                               The checker's own list of what stays open   Asks for a map of each
                                                                                copy, and shows that
                                                                                every step holds
6 to 10                             One register's 31 copies alone, renamed,    No answer in every
                                    with their loads moved, searched as moved   case: names, polarity
                                    registers                                   and loads are not the
                                                                                cause
11                                  Small designs with up to 31 copies, a copy  Proved
                                    in feedback and one in a scan chain
12 to 14, 19                        Stitched or merged netlist against the      Every step proved, no
                                    placed one, with a map of every copy, and   answer at power-up
                                    each power-up rule for registers without
                                    reset
16 to 18                            One unread copy, the merged netlist         Proved, except where
                                    against the RTL, and the merged netlist     gated copies without
                                    against the placed one one tick after       reset are involved
                                    power-up
20                                  The placed netlist against the merged one,  Proved
                                    with the copies mapped to their sources
==================================  ==========================================  ======================

The cause is in the design, not in the names of the copies. 104 of the
copied registers have no reset and are clocked through a clock gate
that stays shut during reset (``read_shift``, ``h_half_y``, ``row_half_x``
and ``vector``). Their 220 copies keep their own power-up value through
the reset until the first enabled clock, and in the checker's model that
value can reach the ports after the reset, so no copy can be paired
with a register of the RTL. The ungated copies pair after one clock.

The placed and routed netlists are now proved in two steps. A script
folds every copy into its source, and that merged netlist is proved
equal to the RTL in reset mode (``rst_n`` low for four cycles). The
layout netlist is then proved against the merged one with the copies
mapped to their sources. The second step holds only where each copy
starts like its source, so the claim is that the layout netlist equals
the RTL after reset provided each register copy powers up in the state
of its source. The figures are listed below.

======================  ============  =====  ==================================
Target                  Netlist       Exit   Wall time at four threads
======================  ============  =====  ==================================
equiv-place             placed        0, 0   35 s (in CI)
equiv-routed            routed        0, 0   15 s (under make signoff)
equiv-place-fault       placed, one   1      124 s
                        AND as OR
======================  ============  =====  ==================================

A copy of ``h_half_y[1]`` fed from the wrong data net, tried by hand,
failed the second step at ``res_data[63]``, so the map does not hide a
copy that differs from its source. An unconditional proof would need a
reset on these registers, or clock gates that open during reset, which
is an RTL change. The RTL is frozen, so the item stays in the pending
list with the condition.
