==============================================================================
R12 Release 1.1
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
changed, yet the net was rerouted: it is one of the 14 untouched signal
nets that the router rerouted in record R11, section 3. Next to it the round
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
row was removed. In the release run (section 2) the first round alone,
built again on run 24's base, passed every check with +0.144 ns of setup
at 7.25 ns. Its worst path is now lane 3's scheduler to Farrow path, the
base's own, and lane 2's rotator path no longer limits it. It resized 6
cells and moved 4, and sign-off counted 115 rerouted nets against the
base.

2 Release run
=============

Run 24 is ``make signoff SIGNOFF_ARGS=--record CORES=8`` from a clean
clone of commit fcc2502 with an empty build folder and an empty HOME,
started at 13:06. Run 23, the same at commit f83ad71, was stopped in
detailed routing once the first round's fix had been found, and gave no
figures. Run 24's stages finished at the times in the table below.

===========================  ======
Stage                        End
===========================  ======
Synthesis                    13:09
Floorplan                    13:11
Placement                    13:24
Clock tree                   13:26
Global route                 13:40
Detailed route               14:16
Repair stage                 15:06
Closing rounds               15:22
Base sign-off                15:48
ECO rounds                   15:55
ECO revision's sign-off      16:38
First round alone            17:24
===========================  ======

The make command exited with status 0 after 4 h 19 min, with the extra
DRC runs of section 3 and the release runs below sharing the machine.
Both revisions and the first ECO round alone passed:

    SIGNOFF PASS whitchurch_fdc: 28 passed; not applicable: lock, frozen,
      rebuilt, levels, faults, record
    SIGNOFF PASS whitchurch_fdc_eco: 29 passed; not applicable: lock,
      rebuilt, levels, faults, record
    SIGNOFF PASS whitchurch_fdc_eco_round1: 29 passed; not applicable:
      lock, rebuilt, levels, faults, record

The table below sets run 24's sign-off figures beside run 22's (base at
commit 023d92e, ECO revision at 101bdc5).

==================================  ==========  ==========  ==========  ==========
Sign-off figure                     Base,       Base,       ECO,        ECO,
                                    run 22      run 24      run 22      run 24
==================================  ==========  ==========  ==========  ==========
Workload power (mW)                 113.48      113.49      117.36      117.37
Clock tree power (mW)               22.06       22.19       22.8        22.94
Setup, func, slow (ns)              +0.317      +0.310      +0.201      +0.157
Hold, func, fast (ns)               +0.032      +0.031      +0.032      +0.031
Clock latency, slow (ns)            2.48        2.48        2.48        2.48
Clock skew, slow (ns)               0.745       0.733       0.745       0.733
Clock-pin slew, typical (ps)        86          86          86          86
Port skew (ns)                      0.20        0.20        0.20        0.20
Cell area (um2)                     1,429,114   1,429,128   --          1,429,158
Placed instances                    96,468      96,469      96,468      96,469
IR drop, worst rail                 0.07%       0.07%       --          0.07%
==================================  ==========  ==========  ==========  ==========

Run 24's stage inputs hash the same as run 22's, but its databases are
not run 22's: they first differ after global placement, whose log repeats
run 22's line for line apart from the clone's path, and the base GDS
differs in vias and wires. The figures agree within 7 ps and 0.13 mW.

At 7.25 ns the first round started from +0.060 ns on the base's extracted
wires, sized six cells, moved ``place22201`` and ``place22137`` beside
their drivers and read +0.155 ns before routing; it rerouted 24 nets. The
second started from +0.144 ns, sized one more cell and rerouted 3. Sign-off
counted 7 cells resized and 5 moved (legalization shifted three of the
resized cells within their rows) and 81 nets rerouted, 0.01% of the
instances and 0.00% of the area against the caps. The revision's setup
is +0.157 ns, against +0.201 ns for run 22's revision. The labelled
bad-input call of ``make eco-caps`` failed as expected.

``signoff run --release`` on run 24's databases, from the clone's root
with the clone's ``runs/signoff.csv``, gave:

    SIGNOFF PASS whitchurch_fdc: 29 passed; not applicable: lock, frozen,
      rebuilt, levels, faults
    SIGNOFF PASS whitchurch_fdc_eco: 30 passed; not applicable: lock,
      rebuilt, levels, faults

``make handoff``, ``make handoff-eco`` and both read-back checks passed
at every corner. The figure nearest its tolerance was again
``rsp_tdata[6]`` (0.155 against 0.200 ns at slow), and ``cmd_tready`` can
change 0.48 ns earlier at slow than its view says. ``make clock-latency``
and ``make clock-latency-eco`` wrote the table of the integration notes
(section 2); the revisions agree within 1 ps, and the base's slow
registers arrive between 2.213 and 2.947 ns (mean 2.502 ns). The routed
base's picture in the README is run 24's (``make picture-routed``).

3 Extra DRC rules on release 1.1 (F1)
=====================================

The kit's extra rules were run by sign-off's drc check alone, with
``decks.extra_rules = true`` in a configuration kept outside the
repository, on run 22's base GDS from 12:04, each part on one core and the
parts six at a time. The table below gives each part's verdict and time
from the deck's own log and report.

================================  ==================  ===================
Part (kit deck)                   Verdict             Time
================================  ==================  ===================
LU.a (latch-up)                   0 errors            17 min
LU.d                              0 errors            18 min
LU.d1                             0 errors            19 min (queued)
M1.c and 87 other metal rules     0 errors            10 min (queued)
NW.a and 178 other rules          0 errors            138 min
LU.c and LU.c1                    0 errors            224 min
================================  ==================  ===================

Every part finished with no error, and sign-off's drc check passed (3 of
3 items, 13,752 s). NW.a's part and LU.c's, unfinished at 95 and 129
minutes on release 1.0's GDS, took 138 and 224 minutes here.

The release run's base (section 2) has the same stage inputs as run 22's
but not the same layout (section 2), so the parts were started on its
GDS as well, at 15:28 with four at a time. LU.a, LU.d, LU.d1 and the
metal part finished with no error in 17, 19, 20 and 11 minutes. The
kernel stopped NW.a's part when the machine ran out of memory at 15:40,
with two sign-off runs and an ECO round running, and LU.c's part was
stopped at about 16:05 to free memory for the release's sign-off runs. Neither
is checked on that GDS. On run 24's ECO revision's GDS the parts were
started at 17:29, after the release run; LU.a and LU.d finished with no
error in 19 minutes each, and the run was stopped at 17:54, so NW.a,
LU.c, LU.d1 and the metal part are unchecked on the ECO GDS. LU.c's part
alone takes longer than the session had left.

Both GDS files were later checked again in full, each by its own
``signoff run --only drc`` with four parts at a time, started
together at 18:28 and first on the machine. Run 25 (record R13) ran
beside them on eight more cores from 18:38, so the times below are
longer than a run alone. The table gives each part's verdict and time
from the deck's own log.

================================  ===============================  ===============================
Part (kit deck)                   Run 24, base GDS                 Run 24, ECO GDS
================================  ===============================  ===============================
LU.a (latch-up)                   0 errors, 24 min                 0 errors, 24 min
LU.d                              0 errors, 26 min                 0 errors, 25 min
LU.d1                             0 errors, 25 min (queued)        0 errors, 25 min (queued)
M1.c and 87 other metal rules     0 errors, 13 min (queued)        0 errors, 14 min (queued)
NW.a and 178 other rules          0 errors, 164 min                0 errors, 164 min
LU.c and LU.c1                    0 errors, 269 min                0 errors, 278 min
================================  ===============================  ===============================

Every part finished with no error on both GDS files, and sign-off's drc
check passed on each (3 of 3 items, 16,524 s on the base and 17,087 s on
the ECO revision). The kit's extra rules are therefore clean on both
layouts of release 1.1. Density was not checked.

4 Metal fill on release 1.1's base (F4)
=======================================

Run 22's base, whose layout the release run repeats (section 2), was
filled and timed by the method of record R11 (section 4): the platform's
``density_fill`` on a copy of the final database, the fill grounded and
extracted with the flow's rules, one corner a session. The table below
sets it beside the unfilled base.

=================================  ==========  ==========
Base of release 1.1                No fill     Platform
                                               fill
=================================  ==========  ==========
Setup, func, slow (ns)             +0.317      +0.231
Hold, func, fast (ns)              +0.032      +0.034
Net capacitance (nominal, pF)      768.1       799.3
Switching power, typical           --          +2.2%
=================================  ==========  ==========

The fill adds 4.1% to the net capacitance and takes 0.086 ns of setup.
With every wire's capacitance raised instead, setup reads +0.238, +0.146,
+0.017 and -0.143 ns at +3, +6, +10 and +15%, so the base's margin is
used up at about +10.5%, against +13.9% for release 1.0's base and +8.4%
for the ECO revision of run 22. The integration notes' limit of 8% on the
chip's fill was set before the release run.

Run 24's ECO revision was filled and timed the same way after the
release run, without the kit filler's variant. The table below gives it.

=================================  ==========  ==========
ECO revision of run 24, 7.25 ns    No fill     Platform
                                               fill
=================================  ==========  ==========
Setup, func, slow (ns)             +0.157      +0.102
Hold, func, fast (ns)              +0.031      +0.032
Net capacitance (nominal, pF)      768.1       799.4
Switching power, typical           --          +2.2%
=================================  ==========  ==========

With every wire's capacitance raised instead, setup reads +0.099,
+0.036, -0.062 and -0.185 ns at +3, +6, +10 and +15%, so the revision's
margin is used up at about +7.5%, under the 8% that the integration notes
had allowed. The notes now limit the chip's fill to 7% of the block's net
capacitance. The density checks of the filled copies were not run to
their end.

5 Clock skew of the release 1.1 tree
====================================

Release 1.1's tree spreads the registers' arrivals by 0.75 ns at slow,
against 0.44 ns for release 1.0. Its tree was built again from run 22's
placed database outside the flow (4 threads, commit fcc2502's settings) and
repeated record R10's figures for tree D exactly at the tree stage and at
global route. On global-route wires the registers of ``clk_core`` arrive
from 2.513 to 3.280 ns at slow (0.767 ns), close to the 0.76 ns of the
routed base, so global routing serves as a stand-in for the routed spread.
Every figure in this section is an estimate on placement or global-route
wires, and power is the typical corner's with default activity.

Three faults of the tree builder make up the spread, not the cell sizes:

- The builder balances each lane's small accumulator tree (3 levels under
  its gate) against the path tree (8 or 9 levels) with delay buffers ahead
  of the gate. It reads the branch latencies once, before its own delay
  buffers take load off the nets above, and read lane 0's path tree at
  3.148 ns where it ends at 2.90 ns. The chained accumulator registers of
  lane 1 arrive at 2.934 to 2.952 ns on the routed base, against 2.322 to
  2.528 ns for lane 1's path tree, and are the latest of the block.
- The builder splits each region into halves of equal cluster counts, so
  where clusters crowd one side a bottom node takes leaves from far
  across. One node of lane 2's path tree drives leaves 1 mm apart, and
  such nets of 0.5 to 1.2 mm put their leaves late.
- Registers that hang directly on bottom nodes skip a level and are the
  earliest sinks (2.202 ns on the routed base).

Four attempts kept the released ``CTS_ARGS`` and added a rebalancing step
to the tree's repair hook: a leaf of its own for a lone register (solo),
far leaves moved to the nearest node of their level (regroup), ``buf_8``
leaves behind nets over 450 um (big leaf), and the builder's 45 delay
buffers replaced by ``buf_4`` chains measured again after each change. The
table below gives the spread of ``clk_core``'s registers at slow.

====================  ==============  ==============  ==================
Attempt               Tree stage      Global route    Tree power at
                      (ns)            (ns)            global route (mW)
====================  ==============  ==============  ==================
Released tree         0.658           0.767           26.09
Solo, chains          0.480           not run         not run
Regroup added         0.432           0.572           26.02
Big leaf added        0.398           0.527           26.40
Tighter chains        0.511           0.586           26.48
====================  ==============  ==============  ==================

Overflow stayed 0, wire length 6.54 m and setup after the global-route
repair -0.144 ns against -0.148 ns; the worst clock pin stayed under
150 ps at typical (108 to 110 ps), and the latency rose by 0.09 to
0.17 ns. The best attempt cuts the spread by about a third for 0.3 mW,
still above release 1.0's 0.44 ns. Its delay chains still leave lanes 1
and 2's accumulators about 0.3 ns late, and its ``clk_cfg`` chains did not
settle (0.484 ns against 0.401 ns). No attempt was routed in detail,
extracted or signed off, and none is in release 1.1. The builder's
``-balance_levels`` and a smaller clustering diameter were not tried,
since none of the three causes points at them.
