==============================================================================
R09 Release 1.0: clean build of both revisions
==============================================================================

1 Run
=====

Run 20 is the release build. A clone of commit 4d97b1b was made with an
empty build folder and an empty HOME, and ``make signoff
SIGNOFF_ARGS=--record CORES=8`` was started in it once. It built the base
from the RTL to GDS, signed it off, built the ECO revision from the base's
final database, signed that off, and ran the project's own layout checks
on both. It exited with status 0 after 2 h 19 min of wall time.

Commit 4d97b1b differs from 92ace85 (run 19's scripts) only in documents,
run records, the pending list and two RTL comments. The comments sit on their own lines, so no code
moved, and the synthesized database of run 20 is byte for byte that of
run 18. The flow repeated itself exactly from there on at 8 threads: the
placed, clock-tree and detailed-routed databases, the closed base
(``6_final.odb``) and the ECO revision's final database are byte for byte
those of run 19. Global routing's database differs in its bytes, while
its log matches run 19's line for line apart from paths and times. The
GDS files of both revisions differ only in the dates of their library and
structure records.

The stage times of run 20 are given in the table below beside run 18's.
Run 18 built a different clock tree (before commit 92ace85), so its
stages after the tree did different work. CI (8 threads) ran beside run 20
for its first 18 minutes, and a DRC run (4 threads) during its global and
detailed routing.

==========================================  ===========  ===========
Stage                                       Run 18 (min) Run 20 (min)
==========================================  ===========  ===========
Synthesis                                   3.2          2.6
Floorplan                                   1.3          0.9
Placement                                   12.9         9.1
Clock tree                                  2.2          1.6
Global routing                              11.5         9.3
Detailed routing and fill                   30.2         24.0
Repair stage on extracted wires             39.0         22.4
Timing round (finish)                       20.3         14.4
Closing round with extraction               15.6         12.3
Final reports and GDS                       10.0         3.7
Flow, synthesis to closed GDS               144          100.5
Base sign-off and layout checks             --           16.5
ECO rounds, reports and GDS                 --           21
ECO sign-off, layout checks and caps        --           18
``make signoff`` in all                     --           139.3
==========================================  ===========  ===========

2 Verdicts
==========

Both sign-off runs passed:

    SIGNOFF PASS whitchurch_fdc: 28 passed; not applicable: lock, frozen,
      rebuilt, levels, faults, record
    SIGNOFF PASS whitchurch_fdc_eco: 29 passed; not applicable: lock,
      rebuilt, levels, faults, record

``record`` was not applicable because both runs wrote their figures with
``--record``. The figures equal run 19's, so ``runs/signoff.csv`` did not
change. The main ones are given in the table below.

=========================================  ==============  ==============
Sign-off, run 20                           Base            ECO revision
=========================================  ==============  ==============
Clock                                      7.5 ns          7.25 ns
Setup, func, slow (ns)                     +0.373          +0.150
Setup, shift, slow (ns)                    +0.839          +0.839
Hold, func, fast (ns)                      +0.031          +0.031
Clock latency / skew (ns)                  2.55 / 0.44     2.55 / 0.44
Port skew (ns)                             0.18            0.18
Clock pin slew, typical (ps)               64              64
Power on the workload (mW)                 141.6           146.4
IR drop, worst rail                        0.08%           0.08%
Cell area (mm2)                            1.496           1.496
Die (um)                                   2525.76 x       the same
                                           1685.88
Cells resized / moved / added              --              3 / 3 / 0
Instances changed / area added             --              0.00% / 0.00%
frozen, equiv                              --              pass, pass
=========================================  ==============  ==============

The base of run 20 is compared with run 17's, the last base built before
the RTL change of commit 60571bf, in the table below. The aims for the
base were +0.25 ns or better at 7.5 ns and no worse than about -0.03 ns
at 7.25 ns on the same routed database; both are met.

=========================================  ==============  ==============
Sign-off of the base                       Run 17          Run 20
=========================================  ==============  ==============
Verdict                                    PASS            PASS
Setup, func, slow, 7.5 ns (ns)             +0.189          +0.373
Setup at 7.25 ns, same database (ns)       -0.061          +0.123
Hold, func, fast (ns)                      +0.034          +0.031
Clock latency / skew (ns)                  2.59 / 0.54     2.55 / 0.44
Port skew (ns)                             0.24            0.18
Clock pin slew, typical (ps)               123             64
Power on the workload (mW)                 141.3           141.6
IR drop, worst rail                        0.12%           0.08%
Cell area (mm2)                            1.496           1.496
Logic cells / registers                    74,950 / 8,294  75,039 / 8,360
Die (um)                                   2,523.36 x      2,525.76 x
                                           1,682.10        1,685.88
=========================================  ==============  ==============

The die of run 20 is 4.258e6 um2, within the outline goal of 4.20e6 to
4.29e6 um2 (``goals`` passed).

Every own layout check passed on both revisions (routed floorplan and
keep-out, scan chains and flush, four-state on RTL and netlist,
TopMetal2). ``make eco-caps`` passed (96,988 base instances, 3 resized,
12.7 um2 added), and its second call failed as it must (17.20% of
instances and 9.47% of area from the placed database to the routed base).

3 Release bars
==============

``signoff run --release`` was then run on each revision's databases in
the same clone, each into a folder of its own.

Both passed (15 and 16 minutes, 7 threads each):

    SIGNOFF PASS whitchurch_fdc: 29 passed; not applicable: lock, frozen,
      rebuilt, levels, faults
    SIGNOFF PASS whitchurch_fdc_eco: 30 passed; not applicable: lock,
      rebuilt, levels, faults

Over the plain runs they add ``record``, which compared each revision's
figures with ``runs/signoff.csv`` (17 items each). Like the plain runs,
they leave out the kit's extra DRC rules, as a release of a block over
10,000 cells does. The base's run noted the same three mutant survivors
as run 19 (proved equal at their units' ports in ``formal/``), and the
ECO revision's noted a fourth, survivor 96 (section 6).

4 Hand-off views
================

``make handoff`` and ``make handoff-eco`` wrote both revisions' views in
the same clone (5.5 minutes each).

``make handoff-check`` and ``make handoff-check-eco`` then read both sets
back under the test top and passed at every corner, 358 port figures each
(4 minutes each). The figure nearest its tolerance was again the latest
change of ``rsp_tdata[6]`` at the slow corner, 0.170 ns against 0.200 ns,
in both revisions. Each mode's standalone SDC read cleanly in a plain
``sta`` session, and its port constraints matched the project's (36 each).

5 Each ECO round
================

``make signoff`` of run 20 signed off the ECO revision after both of its
rounds. The first round alone was then built and signed off at commit
893b977 by ``make signoff-eco-round1 SIGNOFF_ARGS=--record``, in a variant
folder of its own beside run 20's results (31 minutes). It repeated run
20's first round exactly (the same two cells, the same session slack) and
passed:

    SIGNOFF PASS whitchurch_fdc_eco_round1: 30 passed; not applicable:
      rebuilt, levels, faults, record

Each round's changes and sign-off figures are given in the table below.
The base's figures at 7.25 ns are the first round's own session on the
base's extracted wires, since sign-off does not time the base at 7.25 ns.
Areas and counts are against the base, and the caps are 4% of instances
and 2% of cell area for each round.

==============================  =============  ===============  ===============
Figure (7.25 ns)                Base           Round 1          Round 2 (final)
==============================  =============  ===============  ===============
Cells resized                   --             2 (buf_2 to      1 more (a21o_1
                                               buf_4)           to a21o_2)
Cells added / moved             --             0 / 0            0 / 0
Cell area added (um2)           --             10.9             12.7
Instances changed / area added  --             0.00% / 0.00%    0.00% / 0.00%
equiv, frozen                   --             pass, pass       pass, pass
Setup, func, slow (ns)          +0.123         +0.144           +0.150
Setup, func, typ / fast (ns)    --             +2.234 / +2.663  +2.234 / +2.663
Setup, shift, slow (ns)         --             +0.839           +0.839
Hold, func, fast (ns)           +0.031         +0.031           +0.031
Hold, func, slow (ns)           --             +0.096           +0.095
Hold, shift, fast (ns)          --             +0.031           +0.031
Power on the workload (mW)      --             146.4            146.4
==============================  =============  ===============  ===============

The first round sized up ``u_lane3/fanout30086`` (0.021 ns gained) and
``u_lane3/u_rotator/place22242`` (0.006 ns), and left lane 1's delay flag
under the margin. The second, on the wires extracted after the first,
sized up ``u_lane3/u_rotator/_08947_`` (0.006 ns). Sign-off counted 43
rerouted nets for the first round and 8 for the final revision, both
against the base; the difference between the two counts was not traced.

``make signoff-eco``, which now runs the first round's sign-off after the
revision's own, was then run whole at commit b5e86a4 on run 20's
databases, with that commit's bench (section 6). Both passed, 39 minutes
in all, exit status 0:

    SIGNOFF PASS whitchurch_fdc_eco: 31 passed; not applicable: rebuilt,
      levels, faults
    SIGNOFF PASS whitchurch_fdc_eco_round1: 31 passed; not applicable:
      rebuilt, levels, faults

``lock`` passed there and ``record`` compared each run's figures with
``runs/signoff.csv``.

6 Bench
=======

Sign-off draws its mutants for each configuration, and the ECO
revision's draw held a fourth survivor. The base's draw holds the same
mutant and caught it in ``cfgreset``. The survivor was:

    survivor 96 (control): rtl/fdc_read_byte.sv:27: u_lane3.u_ram_even.
      g_read_byte[4].u_read_byte.capture inverted as the condition of
      'read_data <= macro_data;'

The mutant loads one byte of lane 3's even read register a cycle late. A
read that waits one cycle for its bank's write slot reaches the tap select
with no cycle to spare, so only such a read shows it, and only when the
window uses that byte. In the bench that needs an update whose apply
count meets the even bank's write slot while lane 3's new delay puts the
window on the waiting word. The random timing of ``cfgreset`` met it at
7.5 ns and not at 7.25 ns. Commit d6ff83b ends the ``traffic`` test with
four updates whose apply counts are 2 and 6 modulo 8 and whose delays are
8k + 4.5 samples on every lane, so that each bank's waiting refetch feeds
the output. With the mutant made by hand in a scratch copy, ``traffic``
fails at both clocks (for example ``y(942) is ff9033, the bench model
expects f9f033`` at 7.25 ns), and it failed with each of seeds 2 to 31 at
both clocks.
The ECO draw's control mutants rose from 18 of 20 to 19 of 20 caught, and
the other verdicts and the coverage did not change.

A sweep of ``traffic`` over seeds 1 to 100 with the bench of run 20 found
one failure, seed 19 at 7.5 ns (none at 7.25 ns). Sign-off runs
``traffic`` with seed 1 only, so sign-off did not see it:

    ARM_STATUS read 00000001 (pending) at core edge 5167, config edge
      1938; the bench expected idle

The ARM had apply count N = 5142. The core recorded the outcome at count
N + 5 and raised done, the config side withdrew its request, and the core
dropped done in reply. ARM_STATUS was read in the config cycle before
pending fell, which the interface allows: an update is pending until it
is done, and no document bounded the return to idle. The bench expected
idle 16 core cycles after count N, which allows for one crossing, while
the handshake takes two and the outcome itself may come 4 cycles after N.
Across 40 seeds of six tests the design's pending fell 14 to 20 cycles
after count N. Commit a5a5e44 moves the bench's bound to 4 cycles plus two
crossings (36 core cycles), and the interface (section 5.1) now states it.
Seeds 1 to 100 of ``traffic`` then pass at both clocks, and so do the
twelve sign-off runs.

7 Not run
=========

The kit's extra DRC rules were left out of sign-off, as at every release
of a block over 10,000 cells. They were run afterwards on run 20's base
GDS, by sign-off's drc check alone with ``decks.extra_rules = true`` in a
configuration kept outside the repository, beside the other runs of this
record. Five of their six parts found nothing (the latch-up rules LU.a,
LU.d and LU.d1 in 13 to 14 minutes each, 90 metal and slot rules from
M1.c on in 8, and 181 rules from NW.a on in 102). The sixth, the latch-up
rules LU.c and LU.c1, had not finished after 129 minutes and was stopped,
so the run gave no verdict. The density rules were run once, on run 19's
GDS, whose layout run 20 repeats, and fail because the block has no fill
(integration notes, section 1). No ECO was needed beyond the two rounds
that ``make signoff`` runs.
