==============================================================================
R21 Release 1.2, one build of one commit
==============================================================================

1 Release run
=============

Run 30 is ``make signoff SIGNOFF_ARGS=--record CORES=8`` from a clean
clone of commit d7f77a4 with an empty build folder and an empty HOME,
started at 14:02. Commit d7f77a4 holds the fixed fill of record R20 and
runs the ECO revision's layout checks, its sign-off and the first ECO
round alone side by side, where they had run one after the other. No
stage input changed after commit 08d1829, so run 30 builds the layout of
run 29 from a single commit.

Every stage ran in the clone, and the make command ended without an
error at 18:17, after 4 h 15 min. Run 29 had taken 7 h 23 min, with a
stop and restart at its fill, the extra rules' runs beside it for most
of its length, and the ECO revision's checks, its sign-off and the first
round's sign-off one after the other, which now run side by side.

===========================  ======  ======
Stage                        Run 29  Run 30
===========================  ======  ======
Synthesis                    06:10   14:06
Placement                    06:28   14:22
Clock tree                   06:31   14:25
Global route                 06:48   14:39
Detailed route               07:51   15:24
Repair stage                 09:19   16:26
Closing round                09:46   16:43
Fill                         10:15   16:49
ECO rounds                   10:51   17:15
Base sign-off                10:53   17:16
ECO fill                     10:59   17:20
ECO revision's sign-off      12:03   17:50
First round alone            13:29   18:17
===========================  ======  ======

Each revision and the first ECO round alone read ``SIGNOFF OPEN`` with
one item open, the pending TM2.c:

.. code-block:: text

   SIGNOFF OPEN whitchurch_fdc (not signed off): 27 passed; open: drc;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN whitchurch_fdc_eco (not signed off): 28 passed; open: drc;
     not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN whitchurch_fdc_eco_round1 (not signed off): 28 passed;
     open: drc; not applicable: lock, rebuilt, levels, faults, record
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Every figure that ``--record`` wrote equals run 29's, so the clone's
``runs/signoff.csv`` was left unchanged: setup +0.3218 ns at 7.5 ns and
+0.18571 ns at 7.25 ns, hold +0.03114 and +0.031162 ns, 113.51 and
117.4 mW, 4.9124 m of wire. The ECO caps' check read 5 resized and 3
moved (0.01% of instances, 0.00% of area), and ``frozen`` and ``equiv``
passed. The first ECO round alone wrote the same final database as the
revision, since the second round changes nothing.

Every own layout check passed on the base, the ECO revision and the
first round alone. ``make fill-timing`` read the filled wires as in run
29:

.. code-block:: text

   base  fill_timing: func slow setup 0.250 hold 0.154
   base  fill_timing: func fast setup 2.776 hold 0.035
   eco   fill_timing: func slow setup 0.122 hold 0.153
   eco   fill_timing: func fast setup 2.650 hold 0.035
   eco   fill_timing: shift slow setup 0.770 hold 0.153

The bad-input calls of ``make fill-timing`` (-0.750 ns on the base and
-0.628 ns on the ECO revision, at 6.5 ns) and of ``make eco-caps``
failed as they must.

``signoff run --release`` on run 30's databases, from the clone's root
with its ``runs/signoff.csv``, failed on TM2.c alone on each revision,
since the release bars allow nothing open, and ``record`` passed in both
(17 figures):

.. code-block:: text

   SIGNOFF FAIL whitchurch_fdc (not signed off): 28 passed; failed: drc;
     not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL whitchurch_fdc_eco (not signed off): 29 passed; failed:
     drc; not applicable: lock, rebuilt, levels, faults

``make handoff``, ``make handoff-eco`` and both read-back checks passed
at every corner (358 port figures each), each bad-input call failing as
it must, and each hand-off GDS equals its filled GDS byte for byte.
``make clock-latency`` and ``make clock-latency-eco`` gave the same
table as run 29. The base's lines at the slow corner follow.

.. code-block:: text

   summary slow clk_core registers 7148 pins: earliest 2.214 mean 2.504 latest 2.966 ns
   summary slow clk_core sram 8 pins: earliest 2.505 mean 2.603 latest 2.906 ns
   summary slow clk_cfg registers 1212 pins: earliest 1.899 mean 2.071 latest 2.275 ns

The first ``--release`` run of the base was stopped by hand at 17:40,
when the machine had under 300 MB free with the ECO revision's sign-off,
the first round's ECO round and a routing trial of the rebalanced tree beside it, and was
started again at 17:56 once the ECO revision's sign-off had ended.

2 Repeatability after the clock tree
====================================

Run 30's clone lies at a path of the same length as run 29's, and both
ran at 8 threads. Every database up to the clock tree hashes as in run
29 and in record R16's clones. The global-route database differs in its
bytes, while the DEF written from it and the route guides of both runs
are equal and both logs differ only in their times. The detailed router
then wrote the same database in both runs, and the fill-cell step the
same final routed database:

.. code-block:: text

   Database            Run 29             Run 30
   4_1_cts.odb         6ffc39f8aa48e3a6   6ffc39f8aa48e3a6
   5_1_grt.odb         3d8dd31595ba23fa   58c622ed845cf6bd
   5_2_route.odb       7ed0e374493a7402   7ed0e374493a7402
   5_route.odb         b96ad146b1920846   b96ad146b1920846

The two runs' routers reported the same wire length and 658,107 vias.
The part of the global-route database that differs was not found; the
router's pin-access step, which runs on 8 threads inside the global-route
stage and whose results are kept in the database, is the likely place.
It does not reach the routed database. Detailed routing took 45 minutes
in run 30 and 63 in run 29, which had the extra rules' runs beside it.

Both revisions' filled GDS files of the two runs are equal in content
(section 3), and the hand-off GDS of each is a copy of its filled GDS.
Two clean builds of one design in different folders, run 29 and run 30,
therefore give the same layouts. Run 29's fill and later stages ran at
commit 08d1829 and run 30's at d7f77a4, which differ only in the
Makefile's scheduling of the sign-off runs and in documents.

3 Extra DRC rules on the fixed fill (G6)
========================================

The kit's extra rules ran on run 29's filled GDS files of both revisions,
with the fixed fill of record R20, section 4, by sign-off's drc check
alone (``decks.extra_rules = true``, density rules off) in
configurations outside the repository, each by its own ``signoff run
--only drc -j 3``, both started at 14:03 beside run 30. The table gives
each part's verdict and time from the deck's own log.

================================  ==================  ==================
Part (kit deck)                   Run 29, base GDS    Run 29, ECO GDS
================================  ==================  ==================
LU.a (latch-up)                   0 errors, 17 min    0 errors, 17 min
LU.d                              0 errors, 21 min    0 errors, 21 min
LU.d1                             0 errors, 18 min    0 errors, 18 min
M1.c and 92 other metal rules     0 errors, 11 min    0 errors, 11 min
NW.a and 193 other rules          0 errors, 94 min    0 errors, 95 min
LU.c and LU.c1                    0 errors, 80 min    0 errors, 79 min
================================  ==================  ==================

Every rule of every part found nothing on either revision, MnFil.b and
TM1Fil.b included, so the fixed fill keeps the kit's filler space and the
decap cells and the Activ fill pass the front-end rules. The metal part's
lines for the fill read as follows on both GDS files.

.. code-block:: text

   Rule M2Fil.b: 0 error(s)
   Rule M3Fil.b: 0 error(s)
   Rule M4Fil.b: 0 error(s)
   Rule M5Fil.b: 0 error(s)
   Rule TM1Fil.b: 0 error(s)

Sign-off's own verdict on each of these runs is ``FAIL drc`` with one
line, since the pending TM2.c row finds nothing to fail with the density
rules off in these configurations:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5988 s
           fail pending/rule/TM2.c: nothing fails under the pending row whitchurch_fdc*:drc:rule/TM2.c: remove the row

The ECO run read 6,057 s. Every part ran faster than on run 26 (LU.c
and LU.c1 in 80 minutes against 176), where the two runs had shared the
machine with run 29's flow and sign-off.
Run 30's filled GDS files differ from run 29's only in the dates that
GDS records carry: KLayout's ``strmcmp`` found each pair equal (exit
status 0), and every differing byte lies in a date field. These verdicts
therefore hold for run 30's GDS files too.

4 Droop estimate on the tile rule's layout (G5)
===============================================

``make droop``'s two commands ran on run 29's final base, which carries
the tile rule's decap cells (record R18, section 3), with its wires
extracted at the typical corner. Its lines follow.

.. code-block:: text

   droop: clock nets 0.0957 nC, clock cells 0.0893 nC, registers 0.1522 nC a cycle (54.0 mW at 7.50 ns)
   droop: decap 1.817 nF, idle logic 0.732 nF, 2 port-driven clock nets and 8 macro clock pins left out
   droop: 1651 tiles draw clock charge, 805 over 10% (745 3 x 3 blocks), worst 1915.4% at (30,17) (estimate)

The table below sets the routed estimate against run 25's routed base
and against the hook's own placement estimate of record R18. All figures
are estimates.

=====================================  ==============  ===============  ==============
Figure (estimate)                      Run 25          Tile rule,       Run 29
                                       (routed)        placement        (routed)
=====================================  ==============  ===============  ==============
Decap capacitance                      1.200 nF        1.817 nF         1.817 nF
Tiles over 10% (of 1,651)              999             774              805
3 x 3 blocks over 10%                  1,177           710              745
Tiles over 20%                         479             393              393
Droop over the whole block             14.5%           11.0%            11.0%
Worst tile                             1845% (30,17)   1072%            1915% (30,17)
=====================================  ==============  ===============  ==============

The worst tiles are those of record R18, section 2: the strip of rows
under lane 1's SRAMs in row 17, which holds tree buffers and almost no
other cell, and the trunk east of the SRAMs (tiles 42,3 to 46,5 and
36,8), where the tree's buffers, clock gates and registers leave under
80 um2 of free sites a tile. The 31 tiles more than the placement
estimate found are tiles near 10% whose charge or idle logic the
finishing repair changed. Design review DR-22 stays open for the tiles
without room.

5 Rebalanced tree through sign-off (G4)
=======================================

Run 31 takes run 30's placement (its synthesis, floorplan and placement
files and stamps, copied into a clean clone of d7f77a4) and builds the
tree stage again with ``FDC_TREE_FIX = solo regroup bigleaf chains`` on
make's command line, so that the rebalancing hook of record R19 runs,
then every later stage of the base with 6 threads, its fill, ``make
fill-timing`` and sign-off. The hook wrote the lines of record R19
(43 leaves added, 41 moved, 69 made ``buf_8``, 45 delay buffers out, 41
in shared chains), global routing had no overflow and the detailed
router ended with no violation. The finish stage was stopped once at
17:40 to free memory for run 30 and started again at 18:30 from the
routed database. Sign-off read one item open, TM2.c, as on run 30:

.. code-block:: text

   SIGNOFF OPEN whitchurch_fdc (not signed off): 28 passed; open: drc;
     not applicable: lock, frozen, rebuilt, levels, faults

The table below sets run 31's sign-off figures against run 30's base.

===================================  ===========  ============
Sign-off figure                      Run 30       Run 31
===================================  ===========  ============
Setup, func, slow (ns)               +0.322       +0.303
Setup on grounded fill (own, ns)     +0.250       +0.239
Hold, fast (ns)                      +0.031       +0.034
Clock skew, slow (ns)                0.746        0.603
Clock latency, slow (ns)             2.483        2.615
Port-register skew (ns)              0.204        0.306
Clock-pin slew, typical (ps)         87           92
Workload power (mW)                  113.51       113.71
Clock network power (mW)             22.19        22.46
Static IR drop, worst rail           0.12%        0.12%
===================================  ===========  ============

The skew fell by 0.143 ns once signed off, as on the routed trial of
record R19, and setup did not follow. The worst setup path of run 31
runs from lane 3's tap register ``u_lane3/u_scheduler/taps[25]`` into
the Farrow stage ``component[1].a1_stage[0][11]``: its launch and its
capture clock both arrive 0.072 ns later than in run 30, so the clock
does not cost the path anything. The loss lies in its data path, which
the repair built differently on the new tree. The tap register, an
``sg13g2_sdfrbpq_1``, drives 99 fF with a slew of 0.63 ns (0.79 ns to
Q), and a ``buf_2`` fan-out buffer behind it drives 111 fF (0.56 ns).
On run 30 the same endpoint has +0.610 ns. Lane 0's accumulator
endpoints ``delay[37]`` to ``delay[44]`` lost 0.58 ns in the same way,
with both clocks 0.21 ns later. Each endpoint's slack and each sink's
arrival were read from sign-off's timing tables of both runs.

The rebalanced tree is not adopted. It gains no setup margin, with or
without fill, widens the port-register skew by 0.10 ns and costs 0.2 mW, and
the skew it removes is not what limits the block. ``FDC_TREE_FIX``
stays empty.

6 Not run
=========

- TM2.c cannot pass on a block that draws nothing on TopMetal2, which
  the requirements give to the chip, so neither revision reaches
  ``SIGNOFF PASS`` with the density rules on, and ``--release`` fails on
  that rule alone. It stays in ``signoff/pending``.
- The extra rules ran on run 29's GDS files, which equal run 30's in
  content, and not on run 30's files themselves. The first ECO round
  alone, whose final database and fill boxes equal the ECO revision's,
  was not checked with them separately.
- No field solver checked the grounded-fill extraction of ``make
  fill-timing``.
