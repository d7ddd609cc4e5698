==============================================================================
R12 Release 1.1: the first ECO round mended
==============================================================================

1 The first ECO round alone
===========================

Run 22's first ECO round alone failed sign-off's setup at the slow corner
by 0.019 ns on lane 2's rotator path (``low_i_r[17]``), where the round's
own timing before routing read +0.150 ns (record R10, section 6). The
trials below were each run on run 22's base database and its extracted
base wires (``eco/6_0_base_*.spef``), outside the flow, and timed on wires
extracted afresh by ``flow/hooks/extract_corners.tcl`` with
``scripts/report_timing.tcl`` at 7.25 ns. That script reads lower slacks
than sign-off on these paths (-0.206 ns where sign-off read -0.019 ns on
the same database, and -0.063 against +0.120 ns at lane 2's
``rate_flag``), so its figures are compared with each other only.

1.1 Cause
---------

Set against the base on that path, the round's database loses its time on
one net. The output of ``u_lane2/u_rotator/_16052_`` (``xnor2_1``) runs
about 400 um to ``place22137`` (``buf_8``); its capacitance rose from 73.6
to 87.6 fF at the slow corner, its delay from 0.807 to 0.934 ns and the
buffer's from 0.367 to 0.403 ns: 0.164 of the 0.169 ns. Neither cell
changed, yet the net was rerouted (record R11, section 3, lists it among
the untouched signal nets that the router rerouted). Next to it the round
had sized ``place22413`` from ``buf_2`` to ``buf_4``, and the legalizer,
finding no room for the wider cell in its row, moved it three rows
(11.3 um) down; ``place22242`` and ``rebuffer33141`` of lane 3 also moved
a row. The round had timed each of these cells in place on its extracted
wires, which no longer held once the cell left its row and its nets were
routed anew.

1.2 Trials
----------

Trial A destroyed the changed nets' wires inside the global router's
incremental mode, so that closing it routed only those nets globally.
Trial B1 tried a larger size only where it fits in the cell's row
(``fits_in_row`` in ``flow/hooks/upsize_paths.tcl``), with every net
routed globally as before. B2 is B1 and A together, and C is B2 from the
committed scripts at the flow's eight threads.

=========================  ========  =================  ==============  ============
Trial                      Threads   Resized / moved    Nets rerouted   Worst setup
=========================  ========  =================  ==============  ============
Run 22's first round       8         8 / 1              120             -0.206 ns
A                          6         8 / 1              --              -0.205 ns
B1                         4         5 / 2              112             -0.063 ns
B2                         4         5 / 2              112             -0.044 ns
C                          8         5 / 2              --              -0.044 ns
=========================  ========  =================  ==============  ============

Trial A alone gained nothing: the cells still left their rows. With the
row-fit rule (B1, B2) the round sized five cells, no longer sized
``place22413``, ``place22242`` or ``rebuffer33141``, the three that had
left their rows, and moved ``place22137``
beside its driver in the first round, which run 22 had done only in the
second. The worst endpoints are then lane 2's ``rate_flag`` and lane 0's
``rate[5]``, which the round did not touch. Both B trials rerouted 21
nets of changed cells and 91 untouched ones, 79 of them clock nets, as
before (record R11, section 3). C gave B2's figures.

Sign-off's slack check alone (``signoff run ... --only slack``) on C's
database read:

    figures: period_ns=7.25 setup_slack_ns=0.13948 hold_slack_ns=0.031977

and failed only on the pending row, which it asked to be removed. The
row is removed, and the whole sign-off of the first round alone is part
of the release run (section 2).
