==============================================================================
R20 Release 1.2
==============================================================================

1 Release run
=============

Run 29 is ``make signoff SIGNOFF_ARGS=--record CORES=8`` from a clean
clone of commit 4b55c14 with an empty build folder and an empty HOME,
started at 06:06 beside the extra DRC runs of section 4. It built every
stage again, with the decap hook's tile rule (record R18), the
name-ordered tie removal (record R16), the fill (record R14) and the ECO
rounds on the filled base. At 10:03, during its fill stage, the extra
rules had found the fill's spacing fault of section 4. The run was
stopped, the clone was moved to commit 08d1829, which fixes
``scripts/fill.py`` alone, and the same make command was started again at
10:05. The stage runner found every stage up to the closing round current
and ran the fill and every later stage with the fixed script. Run 29 is
therefore one clean build of 4b55c14 up to the closing round and of
08d1829 from the fill on, not one ``make signoff`` of a single commit.

===========================  ======
Stage                        End
===========================  ======
Synthesis                    06:10
Floorplan                    06:12
Placement                    06:28
Clock tree                   06:31
Global route                 06:48
Detailed route               07:51
Repair stage                 09:19
Closing round                09:46
Fill (fixed script)          10:15
ECO rounds                   10:51
Base sign-off                10:53
ECO fill                     10:59
ECO revision's sign-off      12:03
First round alone            13:29
===========================  ======

The base and the ECO revision each read ``SIGNOFF OPEN`` with one item
open, the pending TM2.c:

.. code-block:: text

   SIGNOFF OPEN whitchurch_fdc (not signed off): 27 passed; open: drc;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN whitchurch_fdc_eco (not signed off): 28 passed; open: drc;
     not applicable: lock, rebuilt, levels, faults, record
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

``lock`` reads "there is no ../shared/lock" in a clone outside the
project's own checkout, as in run 24. The first ECO round alone, built
again on run 29's base in its own variant, made the same changes as the
first round of the revision (5 resized, 3 moved), passed its own layout
checks and caps (0.01%, 0.00%) and read +0.122 ns on its filled wires.
Its sign-off read ``SIGNOFF OPEN whitchurch_fdc_eco_round1 (not signed
off): 28 passed; open: drc``, TM2.c alone, with the revision's figures
(+0.186 ns, 117.40 mW, 5 resized, 5 moved), since the second round
changes nothing. The table below sets
run 29's sign-off figures beside run 24's (release 1.1) and run 26's
(run 25's layout with the first fill).

==================================  ==========  ==========  ==========  ==========  ==========  ==========
Sign-off figure                     Base,       Base,       Base,       ECO,        ECO,        ECO,
                                    run 24      run 26      run 29      run 24      run 26      run 29
==================================  ==========  ==========  ==========  ==========  ==========  ==========
Setup, func, slow (ns)              +0.310      +0.330      +0.322      +0.157      +0.205      +0.186
Setup on grounded fill (ns)         --          +0.258      +0.250      --          +0.124      +0.122
Hold, func, fast (ns)               +0.031      +0.034      +0.031      +0.031      +0.034      +0.031
Hold on grounded fill (ns)          --          +0.035      +0.035      --          +0.035      +0.035
Workload power (mW)                 113.49      113.49      113.51      117.37      117.38      117.40
Clock skew, slow (ns)               0.733       0.73        0.746       0.733       0.73        0.747
IR drop, worst rail                 0.07%       0.12%       0.12%       0.07%       0.13%       0.13%
Decap capacitance (nF)              --          1.200       1.817       --          1.200       1.817
Placed instances                    96,469      --          96,442      96,469      --          96,442
==================================  ==========  ==========  ==========  ==========  ==========  ==========

Against run 26, whose base lacks the tile rule's 19,011 decap cells, run
29's base reads 0.008 ns less setup and 0.02 mW more power. The ECO rounds sized five cells and moved
three buffers beside their drivers in the first round, and found nothing
in the second. Sign-off counted 5 resized, 5 moved and 115 nets rerouted
(0.01% of the instances and 0.00% of the area against the caps), and
``frozen`` and ``equiv`` passed. Both bad-input runs of ``make
fill-timing`` (-0.628 ns at 6.5 ns) and of ``make eco-caps`` failed as
they must.

The fill took out 112, 92, 17 and 6 pieces on Metal2 to Metal5 and 405 on
TopMetal1 for the filler space, and none on Activ and Metal1.

``signoff run --release`` on run 29's databases, from the clone's root
with the clone's ``runs/signoff.csv``, failed on that rule alone, since
the release bars allow nothing open:

.. code-block:: text

   SIGNOFF FAIL whitchurch_fdc (not signed off): 28 passed; failed: drc;
     not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL whitchurch_fdc_eco (not signed off): 29 passed; failed:
     drc; not applicable: lock, rebuilt, levels, faults

``record`` passed in both (17 figures against the clone's
``runs/signoff.csv``). ``make handoff`` and ``make handoff-eco`` wrote
both revisions' views, the hand-off GDS equal to the filled GDS, and
``make handoff-check`` and ``make handoff-check-eco`` read them back
within tolerance at every corner (358 port figures each); each labelled
bad-input call failed as it must. ``make clock-latency`` gave the base's
``clk_core`` registers 2.214 to 2.966 ns at the slow corner (mean
2.504 ns), against run 24's 2.213 to 2.947 ns.

2 Repeatability through the clock tree
======================================

Run 29's clone lies at a path of 31 characters and ran at 8 threads.
Its placement and clock-tree databases hash as those of record R16's two
clones (30 and 53 characters, 3 threads), from the flow's summary lines:

.. code-block:: text

   3_3_place_gp                     398           1244 c0e53ea3a44115205b46
   3_4_place_resized                222            724 02c8da50a42178be7530
   3_5_place_dp                     341            904 02524ecf751b42945d85
   4_1_cts                          163           1113 6ffc39f8aa48e3a6ed91

This is a third clean clone, in a third folder and at another thread
count, that repeats the databases through the clock tree. No second
routing of one commit was made, so repeatability after the clock tree is
still not shown.

3 Density figures
=================

Sign-off's density deck judges the rules and prints each layer's global
density, but no window's. ``make density-windows`` (``scripts/density_windows.py``)
measures the layers as the deck forms them (drawn and fill, less slits)
over the deck's 24 windows of 800 um (step 400 um, with a last row and
column on the top and right edges). Its global figures on run 26's base
equal the deck's to the second decimal. The table below gives global,
lowest and highest window densities in percent.

==========  ====================  ====================  ====================
Layer       Run 24 base, no fill  Run 29 base           Run 29 ECO revision
            global, low, high     global, low, high     global, low, high
==========  ====================  ====================  ====================
Activ       29.5, 24.5, 32.0      37.0, 30.5, 39.8      37.0, 30.5, 39.8
GatPoly     17.9, 15.2, 19.6      20.3, 17.3, 22.5      20.3, 17.3, 22.5
Metal1      25.1, 19.2, 28.3      38.0, 30.6, 40.7      38.0, 30.6, 40.7
Metal2      12.7, 6.9, 16.2       38.4, 30.1, 41.6      38.4, 30.1, 41.6
Metal3      17.4, 10.3, 22.3      36.5, 29.0, 39.3      36.5, 29.0, 39.3
Metal4      11.3, 2.8, 16.7       37.3, 26.3, 43.0      37.3, 26.3, 43.0
Metal5      11.4, 3.3, 17.9       36.7, 28.9, 46.0      36.7, 28.9, 46.0
TopMetal1   13.5, 13.4, 14.4      41.7, 39.7, 43.3      41.7, 39.7, 43.3
TopMetal2   0, 0, 0               0, 0, 0               0, 0, 0
==========  ====================  ====================  ====================

The lowest window of most layers is the north-east one, at (1726, 886),
which holds the keep-out, where nothing is filled on Activ or Metal1 to
Metal3. Every window lies inside the window rules' bounds, 25% to 65% on
Activ and 25% to 75% on Metal1 to Metal5. GatPoly and TopMetal1 have
global rules only. Release 1.1's figures show why it failed: 24 windows
of Metal2 to Metal5 were under 25%.

4 Extra DRC rules (G6)
======================

The kit's extra rules ran by sign-off's drc check alone, with
``decks.extra_rules = true`` and the density rules off, in configurations
kept outside the repository, on run 26's filled GDS of the base and of the
ECO revision, each by its own ``signoff run --only drc -j 3``, both
started at 06:06 beside run 29. The table gives each part's verdict and
time from the deck's own log.

================================  ===============================  ===============================
Part (kit deck)                   Run 26, base GDS                 Run 26, ECO GDS
================================  ===============================  ===============================
LU.a (latch-up)                   0 errors, 20 min                 0 errors, 19 min
LU.d                              0 errors, 23 min                 0 errors, 24 min
LU.d1                             0 errors, 25 min                 0 errors, 25 min
M1.c and 92 other metal rules     MnFil.b and TM1Fil.b, 14 min     MnFil.b and TM1Fil.b, 14 min
NW.a and 193 other rules          0 errors, 136 min                0 errors, 136 min
LU.c and LU.c1                    0 errors, 176 min                0 errors, 161 min
================================  ===============================  ===============================

Both runs failed drc (3 of 9 items passed, 11,002 s on the base and
10,157 s on the ECO revision) on the fill's own spacing rules, which the
main rules do not hold:

.. code-block:: text

   fail rule/M2Fil.b: 133 of 'Min. Metal2:filler space = 0.42'
   fail rule/M3Fil.b: 117 of 'Min. Metal3:filler space = 0.42'
   fail rule/M4Fil.b: 21 of 'Min. Metal4:filler space = 0.42'
   fail rule/M5Fil.b: 7 of 'Min. Metal5:filler space = 0.42'
   fail rule/TM1Fil.b: 440 of 'Min. TopMetal1:filler space = 3.00'

The ECO revision had 438 TM1Fil.b markers. Every other rule of the extra
set found nothing, the decap cells and the Activ fill included. Each
marker is a pair of fill pieces. At (1968, 1444) on TopMetal1 a 10 um
square and a 5 um square of one 200 um tile stand 2.14 um apart, each on
its own side of a keep-away band 0.3 um around a Metal5 wire, which cuts
the free area into two polygons. The enhanced fill gives each polygon its
own origin and keeps its fill space only inside a polygon. The Metal2 to
Metal5 markers are pairs across corners where two polygons of the free
area meet, some 0.03 um apart. Filling one such tile alone in a scratch
layout repeated the fault.

``scripts/fill.py`` now takes out the smaller piece of each pair under
the filler space, found by the same Euclidean space check, and stops if
any pair is left (design review, DR-35). On run 26's base it took out 407
of 13,523 TopMetal1 pieces (28.78% to 28.18% of the die in TopMetal1 fill)
and 117 of 185,529 Metal2 pieces. Activ had no marker, so the fix takes
nothing out there, and the front-end parts found nothing on run 26.

Run 29's base GDS, with the fixed fill, was checked the same way from
10:17 (``-j 3`` at a lower priority, beside the release run). The table
gives what the deck's own logs hold.

================================  ===============================
Part (kit deck)                   Run 29, base GDS
================================  ===============================
LU.a (latch-up)                   0 errors, 24 min
LU.d                              0 errors, 30 min
LU.c and LU.c1                    0 errors, 146 min
NW.a and 193 other rules          stopped
LU.d1                             stopped
M1.c and 92 other metal rules     stopped
================================  ===============================

At about 11:37 the machine ran out of memory while the release run's
sign-off of the ECO revision and the base's ``--release`` run (12 GB and
8 GB) were in their DRC and LVS steps, and the kernel stopped the extra
rules' sign-off process and two of its parts, which alone had been given
the highest OOM score. LU.c's part ran on alone and finished. The run gave
no verdict. The metal part, which holds MnFil.b and TM1Fil.b, has
therefore not run on the fixed fill, and the ECO revision's GDS was not
checked with the extra rules.

5 Not run
=========

- One ``make signoff`` of a single commit with the fixed fill. Run 29 is
  two commits, split at the fill stage (section 1).
- The extra rules' NW.a, LU.d1 and metal parts on run 29's base GDS, and
  every part on its ECO revision's GDS (section 4). The fixed fill's
  spacing is held by the fill script's own check, which counts pairs as
  the deck did on run 26 (133 on Metal2, 440 on TopMetal1) and was seen
  to fail on run 26's TopMetal1, where a first version of the fix took
  nothing out.
- A second routing of one commit, for repeatability after the clock tree
  (section 2).
- The droop estimate (``make droop``) on run 29's layout with the tile
  rule.
