==============================================================================
R08 Clean rebuild of the base and the 137.9 MHz ECO revision
==============================================================================

1 Runs
======

Run 18 is the first base built by one ``make signoff`` from a clean clone
with an empty build folder, on 8 threads for the flow and 7 for sign-off.
The clone was made at commit 60571bf, which changed the RTL (section 2).
Its flow reached GDS in 2 h 24 min. Its sign-off stopped at the bench,
whose update for the new reset order landed one commit later (88b8250),
and was ended. ``make signoff`` was then run again in the same clone and
build folder at commit 6420e11. Every flow stage was current by its
content stamp (no flow input changed between the two commits), so that
run built only the ECO revision (section 6) and ran the sign-off of both
revisions and the project's own layout checks.

Trial 18 is the same RTL and scripts run from the working tree to the
clock tree, on 8 threads, while the clean clone was prepared.

Stage times of run 18 are given in the table below.

==========================================  ===========
Stage                                       Time (min)
==========================================  ===========
Synthesis                                   3.2
Floorplan                                   1.3
Placement                                   12.9
Clock tree                                  2.2
Global routing                              11.5
Detailed routing and fill                   30.2
Repair stage on extracted wires             39.0
Timing round (finish)                       20.3
Closing round with extraction               15.6
Final reports and GDS (twice)               10.0
Flow, synthesis to closed GDS               144
==========================================  ===========

2 RTL changes
=============

Two changes were made at commit 60571bf, and the RTL freeze moved there.

Row DR-17 of the design review: a reset that fell between edges cleared
the output port registers asynchronously, so ``m_axis_*`` could change
1 ns before a ``clk_core`` edge and ``rsp_*`` and ``cmd_tready`` likewise on
``clk_cfg``. The bench now checks in every run that each output changes
only in the time step of a rising edge of its own clock, and the
``livereset`` test asserts each reset alone, off every edge, in mid
traffic. On the RTL of commit d3c35e9 the check failed at every mid-run
reset, 20 times in all (run with ``+errors=100000``):

    ERROR at 3477.3 ns, core edge 440, config edge 164: m_axis_tvalid
      changed at 3477.350 ns, 1.100 ns after the last rising edge of clk_core
    ERROR at 7250.4 ns, ...: cmd_tready changed at 7250.390 ns, 7.440 ns
      after the last rising edge of clk_cfg

=====================  =================
Port                   Edge errors
=====================  =================
``cmd_tready``         4
``rsp_tvalid``         4
``rsp_tdata``          6
``rsp_tlast``          2
``m_axis_tvalid``      2
``m_axis_tdata``       2
=====================  =================

``fdc_reset_sync`` now samples both edges of its reset input through three
flops. The ports close at the second edge and the logic clears at the
third, and both open at the third edge after the release, so the first
sample and the first command word are taken at edge 4. The bench passes
on the new RTL (12 runs), and two altered copies of the RTL (ports closing
one edge late, logic clearing one edge early) were caught by it. The
minimum reset length of 160 ns still covers the longest need, 90 ns at
7.5 ns (specification, section 6).

Lane 2's read capture flop drove the 64 enables of its bank's read
register and the 64 of the scheduler's hold register through a buffer
tree, and set run 17's worst path at 7.25 ns (``read_capture`` to
``u_scheduler/hold[78]``, -0.061 ns). Each byte of the read register now
has its own capture flop (``fdc_read_byte``), which ``read_registers.tcl``
places in the middle of its eight multiplexers. The scheduler's hold
register still loads from the single ``read_capture`` flop.

3 Placement
===========

Run 18 and trial 18 placed the same RTL with the same scripts on the same
thread count and read the same timing to the picosecond:

=====================================  ==========  ==========  ==========
Placed, slow corner, 7.5 ns            Run 13      Run 15      Run 18
=====================================  ==========  ==========  ==========
Setup WNS (ns)                         -0.140      -0.581      -0.111
Setup TNS (ns)                         -0.41       -1.40       -0.29
Hold WNS (ns)                          -0.65       --          -0.641
=====================================  ==========  ==========  ==========

Placement therefore repeats exactly for fixed inputs and threads, and the
placed slack of runs 13 and 15 differed because their scripts differed
(rows cut with a one-row halo and buffered scan inputs came in between).
Which of those two changes cost run 15 its 0.44 ns was not isolated. Run
18 moved to -0.111 ns with the RTL changes of section 2; its worst
endpoints are the rotators' low products, as in run 13.

4 Clock tree
============

``scripts/clock_skew.tcl`` reads each register's clock latency at the slow
corner (mean of early and late arrival, as the port budgets count it) and
groups it by lane and by the clock gate that heads the register's branch.
The table below compares the tree as built (placement estimates) of runs
15 and 18, and the final trees on sign-off's extracted wires of runs 17
and 18. Spread is the latest register less the earliest, in ns.

=========================================  =========  =========  =========  =========
Group (clk_core)                           Run 15     Run 18     Run 17     Run 18     Run 19
                                           tree       tree       final      final      final
=========================================  =========  =========  =========  =========  =========
All registers, spread                      0.602      0.534      0.537      0.516      0.441
Lane 0, spread                             0.452      0.298      0.372      0.250      0.247
Lane 1, spread                             0.304      0.387      0.498      0.487      0.427
Lane 2, spread                             0.476      0.444      0.400      0.374      0.391
Lane 3, spread                             0.415      0.502      0.303      0.445      0.347
Ungated branch (1,339 to 1,404 sinks)      0.393      0.504      0.324      0.453      0.398
Lane path gates, spread within, range      0.24-0.43  0.25-0.44  0.20-0.22  0.21-0.29  0.13-0.29
Accumulator gates, means, range            2.62-2.96  2.71-2.94  2.44-2.88  2.50-2.83  2.53-2.79
=========================================  =========  =========  =========  =========  =========

Most of the spread lies inside the branches that cover a whole band: the
ungated branch, which reaches every read register along the 780 um macro
rows, and each lane's path gate (1,251 sinks). On the built tree of run
18 the latest registers are lane 3's odd-bank read registers and write
data at the far end of its row, 0.34 ns after the mean. Between branches,
the accumulator gates of lanes 1 and 2 arrive about 0.3 ns after their
own lanes' path branches in run 17's final tree, and lane 1's about 0.32 ns
after its path branch in run 18's.

The skew costs the paths that launch late and capture early. In run 17 at
7.25 ns these were the read capture to the scheduler's hold register
(launch 2.86 ns, capture 2.45 ns, with derates), the accumulator to its
lane's delay flag, and the core reset's release to lane 2's phase
registers (-0.006 ns). The branches were not balanced in these runs.
Moving the registers that hung on upper nodes to leaves (run 19, section
5) took the registers' spread from 0.516 ns to 0.441 ns; lane 1's
accumulator branch still arrives about 0.25 ns after its path branch. The
tree builder's ``-balance_levels`` was tried on trial 18's placement and
stopped in ``cts_repair.tcl``, which hangs each SRAM clock pin on a leaf
named ``clkbuf_leaf_*_regs`` that the option does not create.

5 Base results
==============

The finish stage's in-session figures of run 18 on extracted wires at
7.5 ns are listed first. The repair stage found 32 slew, 72 load and 58
setup misses on the routed wires, inserted 144 buffers, stripped a chain
of 42 repair buffers and added 37 hold buffers, and rerouted 767 nets.

=======================================  ===========  ===========  =========
Step (7.5 ns, in session)                Setup (ns)   Hold (ns)    Nets
                                                                   rerouted
=======================================  ===========  ===========  =========
Routed, extracted                        -0.119       -0.054       --
Repair stage, before rerouting           +0.304       +0.031       767
Timing round, extracted after repair     +0.297       +0.008       --
Timing round, before rerouting           +0.297       +0.020       49
Closing round, extracted                 +0.297       +0.005       --
Closing round, before rerouting          +0.297       +0.033       9
=======================================  ===========  ===========  =========

The sign-off of run 18's base (commit 6420e11) is compared with run 17's
in the table below.

=========================================  ==============  ==============
Sign-off                                   Run 17          Run 18
=========================================  ==============  ==============
Verdict                                    PASS            FAIL (3 checks)
Setup, func, slow (ns)                     +0.189          +0.297
Hold, func, fast (ns)                      +0.034          +0.019
Recovery, func, slow (ns)                  --              +1.357
Clock latency / skew (ns)                  2.59 / 0.54     2.53 / 0.52
Port skew (ns)                             0.24            0.15
Clock pin slew, typical (ps)               123             303
Power on the workload (mW)                 141.3           141.0
IR drop, worst rail                        0.12%           0.08%
Cell area (mm2)                            1.496           1.496
Logic cells / registers                    74,950 / 8,294  75,039 / 8,360
Die (um)                                   2,523.36 x      2,525.76 x
                                           1,682.10        1,685.88
=========================================  ==============  ==============

Every own layout check passed (routed floorplan and scan check, keep-out
in the database and the GDS, TopMetal2, scan flush through all eight
chains, four-state on the RTL and the final netlist). The three failures
were:

    FAIL  crossings    fail reset/rst_core_n: u_core_reset_sync.stage2_n:
          matches no crossing that an earlier entry has not taken
    FAIL  electrical   fail fanout/func/slow_1p08V_125C: 2 pins over; worst
          clkbuf_1_0_0_u_lane3/clk_accumulator/X 16 (at most 8)
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 303.35 ps (at most 150),
          u_combiner/lane_enable[3]$_DFF_PN0_/CLK; 5 of 8360 pins over

The first is the configuration: with the new synchronizer the raw reset
reaches only the first stage's data input, so the reset crossings now name
``stage1_n`` alone, and ``--only crossings`` on run 18 then passed. The
other two come from the tree. On lane 3's accumulator branch the tree
builder merged two levels of its H-tree, so two buffers drove 16 each, and
it hung 40 registers on upper nodes instead of leaves, up to 530 um from
their node (``u_combiner/lane_enable[3]``). ``cts_repair.tcl`` now moves
each register more than 100 um from an upper node to the nearest leaf of
its tree where that is nearer, and splits each node that drives more than
8 into siblings on the same input net. On run 18's placement it moved 40
registers and split 24 nodes, and the tree's repair ended at +0.198 ns and
+0.047 ns (it was +0.204 ns and +0.047 ns). Run 19 rebuilds from the tree
with it (section 7).

Setup against the aims of the closure work: +0.297 ns at 7.5 ns (aim
+0.25 ns or better), and +0.047 ns at 7.25 ns on the same routed database
as the ECO round reads it on the extracted wires (aim no worse than about
-0.03 ns). The worst path at 7.5 ns is now lane 2's Farrow copy register
to its rotator product (``h_copy[3]`` to ``low_i_r[17]``); the read
capture path is no longer among the worst.

6 ECO revision
==============

6.1 The crash in the global router
-----------------------------------

On run 17's base at 7.25 ns, repair_timing's first size change stopped in
the global router:

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     6# rsz::SizeUpMove::doMove(sta::Path const*, float)

Under a debugger the failing change was ``u_lane2/place29321`` from
``sg13g2_buf_1`` to ``sg13g2_buf_2``, on the path to
``u_lane2/u_scheduler/hold[78]``, and the first net flagged was its input
``u_lane2/net30601``, looked up in an empty net table (``map_size=0``). The
nets lacked nothing: both had wires and guides (36 and 39), as did all
97,130 signal and clock nets of the database. The cause is the session's
state. On a fully routed database repair_timing switches its parasitics to
the routes, overriding ``estimate_parasitics -placement``, and registers
the router's change callback without building the router's net table.
With ``global_route -start_incremental`` (or ``grt::have_routes``) run
first, the table holds every net and the same change runs. A single
inserted buffer makes the database count as not fully routed, which is
why the base's repair stage, where repair_design had inserted 143 buffers
first, never met it. The smallest case is the database, sign-off's slow
SPEF and a script that reads both at 7.25 ns and calls repair_timing; it
exits with status 139.

6.2 Attempts on run 17's base
-----------------------------

Each attempt below is on run 17's closed base at 7.25 ns. Setup is at the
slow corner and hold at the fast one.

============================================  =====================  ===============================
Attempt                                       In session (ns)        Extracted after routing (ns)
============================================  =====================  ===============================
repair_timing as before                       crash at first change  --
``-start_incremental``, then repair_timing    -0.021 (1 resized,     RSZ-0074 on
                                              2 pin swaps)           ``u_lane2/u_rotator/place22207``
``grt::have_routes``, then repair_timing      -0.209 on routes;      --
                                              -0.028 extracted
Own round, 0.05 ns margin                     +0.082 / +0.034        -0.051 / +0.034
Own round, 0.15 ns margin, edits remade       +0.166 / +0.034        +0.157 / +0.034
under the incremental mode (final)
============================================  =====================  ===============================

repair_timing estimates every net that it touches, trials included, from
the global routes, which is why it read -0.209 ns where the extracted
wires read -0.028 ns. The round with 0.05 ns of margin lost its gain in
routing: the detailed router also rerouted nets next to the edited ones,
and ``u_lane2/net30601`` alone gained 21 fF. The final form is
``flow/hooks/eco_round.tcl`` (specification, section 12). On run 17 it
resized four cells and moved two buffers, added none, and its sign-off
(from an export of run 17's commit, since the RTL has changed since)
passed every check but ``record``: setup +0.157 ns at 7.25 ns, hold
+0.034 ns, frozen and equivalence passed, caps 0.01% of instances and
0.00% of area.

6.3 ECO revision of run 18
--------------------------

On run 18's base the round read +0.047 ns of setup at 7.25 ns, sized up
two cells (``u_lane2/rebuffer31991`` to ``sg13g2_buf_4``, 0.103 ns gained,
and ``u_combiner/_1514_`` to ``sg13g2_a21oi_2``), rerouted six nets, and
its second round found nothing under the margin. The round takes the
incremental mode's routes back to a full global route before detailed
routing, as the base's rounds do. Its sign-off (commit 6420e11) is
compared with the base in the table below.

=========================================  ==============  ==============
Sign-off, run 18                           Base            ECO revision
=========================================  ==============  ==============
Clock                                      7.5 ns          7.25 ns
Setup, func, slow (ns)                     +0.297          +0.156
Hold, func, fast (ns)                      +0.019          +0.019
Cells resized / moved / added (sign-off)   --              2 / 1 / 0
Nets rerouted (sign-off's count)           --              47
Instances changed / area added             --              0.00% / 0.00%
Power on the workload (mW)                 141.0           145.8
frozen, equiv                              --              pass, pass
Failed                                     crossings,      the same and
                                           electrical,     record
                                           clocks
=========================================  ==============  ==============

The report confirms that setup was judged at 7.25 ns (``period_ns`` 7.25,
``create_clock -period 7.250000`` in each corner's constraints as read).
The caps check passed on the base against the revision and failed, as it
must, on the placed database against the routed base (17.40% of
instances, 9.48% of area).

7 Run 19
========

Run 19 is run 18's placement, whose content stamps were current, rebuilt
from the clock tree by ``make signoff SIGNOFF_ARGS=--record`` in the same
clone and build folder at commit 92ace85, with the tree fix of section 5
and the corrected reset crossings. The flow took 99 minutes from the tree
to the closed GDS (tree 1.8, global routing 11.6, detailed routing 25.9,
repair stage 23.1, timing round 16.9, closing round 10.2, reports and GDS
about 10), and the base's sign-off 20 minutes.

The finish stage's figures at 7.5 ns in its sessions were as follows.

=======================================  ===========  ===========  =========
Step (7.5 ns, in session)                Setup (ns)   Hold (ns)    Nets
                                                                   rerouted
=======================================  ===========  ===========  =========
Routed, extracted                        -0.057       -0.073       --
Repair stage, before rerouting           +0.373       +0.031       670
Timing round, extracted after repair     +0.373       0.000        --
Timing round, before rerouting           +0.373       +0.024       55
Closing round, extracted                 +0.373       +0.023       --
Closing round, before rerouting          +0.373       +0.031       8
=======================================  ===========  ===========  =========

The base's sign-off passed:

    SIGNOFF PASS whitchurch_fdc: 28 passed; not applicable: lock, frozen,
      rebuilt, levels, faults, record

=========================================  ==============  ==============
Sign-off of the base                       Run 18          Run 19
=========================================  ==============  ==============
Verdict                                    FAIL (3 checks) PASS
Setup, func, slow (ns)                     +0.297          +0.373
Hold, func, fast (ns)                      +0.019          +0.031
Recovery, func, slow (ns)                  +1.357          +1.726
Clock latency / skew (ns)                  2.53 / 0.52     2.55 / 0.44
Port skew (ns)                             0.15            0.18
Clock pin slew, typical (ps)               303             64
Power on the workload (mW)                 141.0           141.6
IR drop, worst rail                        0.08%           0.08%
Cell area (mm2)                            1.496           1.496
=========================================  ==============  ==============

The worst setup path at 7.5 ns is lane 3's Farrow copy register to its
rotator product (``h_copy[3]`` to ``low_i_i[16]``) and the worst hold path
lane 3's packer into its even bank's data input. Every own layout check
passed (22 items). ``record`` was not applicable because the run wrote its
figures to ``runs/signoff.csv`` with ``--record``.

The ECO revision of run 19 read +0.123 ns of setup at 7.25 ns on the
base's extracted wires. Its first round sized up two buffers
(``u_lane3/fanout30086`` and ``u_lane3/u_rotator/place22242`` to
``sg13g2_buf_4``), and its second, on the wires extracted after the first,
one gate (``u_lane3/u_rotator/_08947_`` to ``sg13g2_a21o_2``). Its
sign-off passed:

    SIGNOFF PASS whitchurch_fdc_eco: 29 passed; not applicable: lock,
      rebuilt, levels, faults, record

=========================================  ==============  ==============
Sign-off, run 19                           Base            ECO revision
=========================================  ==============  ==============
Clock                                      7.5 ns          7.25 ns
Verdict                                    PASS            PASS
Setup, func, slow (ns)                     +0.373          +0.150
Hold, func, fast (ns)                      +0.031          +0.031
Cells resized / moved / added (sign-off)   --              3 / 3 / 0
Nets rerouted (sign-off's count)           --              8
Instances changed / area added             --              0.00% / 0.00%
Power on the workload (mW)                 141.6           146.4
frozen, equiv                              --              pass, pass
=========================================  ==============  ==============

The ECO revision's worst setup path is lane 1's rate accumulator to its
delay flag. Every own layout check passed on it, ``make eco-caps`` passed
and its second call failed as it must (17.20% of instances and 9.47% of
area from the placed database to the routed base), and ``make signoff``
exited with status 0. ``runs/signoff.csv`` holds both runs' figures, the
ECO revision's for the first time.

``signoff run --release`` on run 19's databases at commit e353759, which
changed only documents, ``runs/signoff.csv`` and the pending list since
92ace85, then passed for both:

    SIGNOFF PASS whitchurch_fdc: 29 passed; not applicable: lock, frozen,
      rebuilt, levels, faults
    SIGNOFF PASS whitchurch_fdc_eco: 30 passed; not applicable: lock,
      rebuilt, levels, faults

``make handoff`` and ``make handoff-eco`` then wrote both revisions' views
of run 19, and ``make handoff-check`` and ``make handoff-check-eco`` read
them back against each revision's own sign-off within tolerance at every
corner (358 port figures each; nearest, the latest change of
``rsp_tdata[6]`` at the slow corner, 0.170 ns against 0.200 ns).

Not run in this record: a whole ``make signoff`` from a clean clone at one
commit that passes (run 18 was one and failed three checks; run 19 reused
run 18's stages up to placement).
