==============================================================================
Whitchurch-FDC runs
==============================================================================

.. Table of flow runs and their records

1 Runs
======

Each row is one run of the flow on the full design. Timing is at the slow
corner for setup and the fast corner for hold, at 7.5 ns with 5% derates and
wires estimated from placement, read by ``scripts/report_timing.tcl`` on the
last database of the stage reached, except where a row says routed. Area is
the standard-cell area without the macros. Hold is not repaired before the
clock tree. Overflow is global routing's, DRC the detailed router's count.

=====  ========  ==========  ========  ========  ========  ========  =====  ==========  ======
Run    Variant   Stage       WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (mm2)  Record
=====  ========  ==========  ========  ========  ========  ========  =====  ==========  ======
1      trial8    synthesis   --        --        --        --        --     1.09        R01
2      trial6    synthesis   --        --        --        --        --     1.04        R01
3      trial6    resizing    -1.80     -240      --        --        --     1.14        R02
4      trial6    placement   -6.81     -2,066    -0.50     --        --     1.09        R03
5      abcA-C    synthesis   --        --        --        --        --     1.03-1.17   R03
6      base      placement   -2.27     -135      -0.41     --        --     --          R04
7      base      placement   -0.45     -5.14     -0.37     --        --     1.40        R04
8      base      placement   -0.20     -0.60     --        --        --     1.40        R04
9      base      placement   -0.73     -7.82     -0.53     --        --     1.39        R04
10     base      placement   -0.63     -3.86     -0.46     --        --     1.38        R04
11     base      clock tree  -0.91     -38.7     -0.02     stopped   --     1.49        R05
12     base      placement   -0.58     -1.73     -0.66     --        --     --          R05
12     base      clock tree  -0.67     -2.23     -0.02     0         --     --          R05
12     base      routing     --        --        --        0         0      --          R05
13     base      placement   -0.14     -0.41     -0.65     --        --     1.36        R06
13     base      clock tree  -0.40     -0.43     -0.02     0         --     --          R06
13     base      routed      -0.39     -4.97     -0.05     0         0      --          R06
14     base      routed      +0.28     0         +0.005    0         0      1.49        R06
15     base      placement   -0.58     -1.40     --        --        --     --          R06
16     base      routed      -0.95     --        -0.077    0         0      --          R07
16     base      repaired    -1.11     --        -0.007    0         0      --          R07
16     base      repaired    +0.14     --        -0.005    0         0      --          R07
17     base      signed off  +0.189    0         +0.034    0         0      1.50        R07
17     eco       stopped     -0.061    -0.4      +0.034    --        --     --          R07
17     eco       sign-off    +0.157    0         +0.034    0         0      1.50        R08
18     base      placement   -0.111    -0.29     -0.64     --        --     --          R08
18     base      clock tree  +0.204    0         +0.047    --        --     --          R08
18     base      routed      -0.119    --        -0.054    0         0      --          R08
18     base      repaired    +0.297    --        +0.033    0         0      --          R08
18     base      sign-off    +0.297    0         +0.019    0         0      1.50        R08
18     eco       sign-off    +0.156    0         +0.019    0         0      1.50        R08
19     base      clock tree  +0.198    0         +0.047    --        --     --          R08
19     base      routed      -0.057    --        -0.073    0         0      --          R08
19     base      repaired    +0.373    --        +0.031    0         0      --          R08
19     base      signed off  +0.373    0         +0.031    0         0      1.50        R08
19     eco       signed off  +0.150    0         +0.031    0         0      1.50        R08
20     base      signed off  +0.373    0         +0.031    0         0      1.50        R09
20     eco1      signed off  +0.144    0         +0.031    0         0      1.50        R09
20     eco       signed off  +0.150    0         +0.031    0         0      1.50        R09
21     base      closed      +0.373    0         +0.031    0         0      1.50        R10
22     base      signed off  +0.317    0         +0.032    0         0      1.43        R10
22     eco1      failed      -0.019    --        +0.032    0         0      1.43        R10
22     eco       signed off  +0.201    0         +0.032    0         0      1.43        R10
24     base      signed off  +0.310    0         +0.031    0         0      1.43        R12
24     eco1      signed off  +0.144    0         +0.031    0         0      1.43        R12
24     eco       signed off  +0.157    0         +0.031    0         0      1.43        R12
25     base      signed off  +0.330    0         +0.034    0         0      1.43        R13
25     eco1      signed off  +0.072    0         +0.034    0         0      1.43        R13
25     eco       signed off  +0.177    0         +0.034    0         0      1.43        R13
26     base      sign-off    +0.330    0         +0.034    0         0      1.43        R14
26     eco1      sign-off    +0.205    0         +0.034    0         0      1.43        R14
26     eco       sign-off    +0.205    0         +0.034    0         0      1.43        R14
27     base      closed      +0.301    0         +0.033    0         0      1.43        R19
28     base      repaired    +0.307    --        +0.030    0         0      1.43        R18
29     base      sign-off    +0.322    0         +0.031    0         0      1.43        R20
29     eco1      sign-off    +0.186    0         +0.031    0         0      1.43        R20
29     eco       sign-off    +0.186    0         +0.031    0         0      1.43        R20
30     base      sign-off    +0.322    0         +0.031    0         0      1.43        R21
30     eco1      sign-off    +0.186    0         +0.031    0         0      1.43        R21
30     eco       sign-off    +0.186    0         +0.031    0         0      1.43        R21
31     base      sign-off    +0.303    0         +0.034    0         0      1.43        R21
32     base      sign-off    +0.322    0         +0.031    0         0      1.43        R22
32     eco1      sign-off    +0.186    0         +0.031    0         0      1.43        R22
32     eco       sign-off    +0.186    0         +0.031    0         0      1.43        R22
=====  ========  ==========  ========  ========  ========  ========  =====  ==========  ======

Run 8 is run 7's database with the repair chains removed by hand, which the
flow has done since. Run 10 comes from commit ee0c076. Run 11 continued run
10's placement into the clock tree and was stopped in global routing with
its overflow uncleared. Run 12 was routed with no router violation and then
overwritten before its final stage (record R05). Run 13 is the frozen RTL
(commit d0e974b); its routed row is sign-off's extracted timing of the
whole run at commit 8adb1c0 (record R06), where hold is the fast corner's.
Run 14 is run 13's routed database after the post-route repair stage,
with sign-off's figures of its whole run (``runs/signoff.csv``). Run 15
is the present scripts (rows cut with a one-row halo, buffered scan inputs),
stopped after placement. Run 16 continued it through detailed routing; its
rows are the routed database before repair and two forms of the repair
stage, read on extracted wires at 7.5 ns (the second by a timing round's
own report, which agrees with sign-off). Run 17 is run 16's routed database
through the final repair stage and two closing rounds, with sign-off's
figures of its whole run (SIGNOFF PASS). Its first ECO row is the base read
at 7.25 ns by the ECO round, which stopped before its first change (record
R07); its second is the ECO round of ``flow/hooks/eco_round.tcl`` on the
same base, with sign-off's figures (all checks passed but ``record``).
Run 18 is the RTL of commit 60571bf from a clean clone with an empty build
folder; its clock tree row is the flow's own report after the tree's
repair, its repaired row the closing round's session on extracted wires,
and its sign-off rows sign-off's figures of the base and of its ECO
revision at 7.25 ns, both of which failed three checks on the clock tree
and the configuration (record R08). Run 19 is run 18's placement rebuilt from the clock
tree at commit 92ace85 with the tree's fanout and leaf fix, with sign-off's
figures of its base (SIGNOFF PASS) and of its ECO revision (SIGNOFF PASS,
at 7.25 ns). Run 20 is the release build: one ``make signoff`` from a clean
clone of commit 4d97b1b with an empty build folder, with sign-off's figures
of both revisions (SIGNOFF PASS each). Its databases from synthesis on
repeat those of runs 18 and 19 (record R09). Its ``eco1`` row is the first
ECO round alone, built again from run 20's base and signed off at commit
893b977.
Run 21 rebuilt release 1.0 from commit e2d02e2 with an empty build
folder, through the closed base; its power check gave run 20's 141.59 mW, and it
is the reference for the clock tree's power (record R10). Run 22 is one
``make signoff`` from a clean clone of commit 023d92e with the clock tree
sized for power: its base passed sign-off at 113.48 mW (record R10). Its
ECO revision stopped in the first round, which sized buffers of the
frozen clock tree, and was built again on the same base at commit
101bdc5; its ``eco1`` row, the first round alone, failed setup at 7.25 ns.
Run 23, the same at commit f83ad71, was stopped in detailed routing and
gave no figures. Run 24 is the release build of release 1.1: one ``make
signoff`` from a clean clone of commit fcc2502, whose ECO rounds keep a
resized cell in its row, with sign-off's figures of the base, the first
round alone and the ECO revision at 7.25 ns (record R12). Run 25 adds decap
cells before detailed routing to run 24's globally routed base and runs
the stages after it, with sign-off's figures (record R13). Run 26 fills run
25's base and ECO revision to the kit's density rules, with the ECO rounds
made again on the filled wires. Sign-off, with the density rules on,
leaves only TM2.c open on each (record R14), and its figures are on wires
without fill. Run 27 rebuilds run 25's base from the placement with the
clock tree rebalanced after the builder, timed by the closing round's own
extraction and not signed off (record R19); the rebalancing was not
adopted. Run 28 routes the decap hook's tile rule from run 25's global
routes, stopped after the finish stage's repair (record R18). Run 29 is
the release build of release 1.2: a clean clone of commit 4b55c14 built
through the closing round, then, after the extra rules had found a fault
in the fill, the fill and every later stage at commit 08d1829, with
sign-off's figures on wires without fill; sign-off leaves only TM2.c open
on each revision, and the DRC column counts no other rule (record R20). Run 30
is the release build of release 1.2 from one commit, d7f77a4: one ``make
signoff`` from a clean clone, whose placed, routed and final databases
and fill equal run 29's byte for byte, with the same sign-off figures
(record R21). Run 31 builds run 30's placement again from the clock tree
with the rebalancing of record R19 switched on, through sign-off, which
leaves only TM2.c open; the rebalancing was not adopted (record R21). Run
32 builds release 1.2 again from a clean clone of commit 50e3af2 on a
new machine, with run 30's databases and figures; the hand-off views of
both revisions, with the keep-out left to the chip, were written from it
(record R22).
