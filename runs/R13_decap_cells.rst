==============================================================================
R13 Decap cells
==============================================================================

1 Plan
======

The block had no decoupling capacitance (record R11, section 5). The kit's
decap cells had broken M1.b when the fill stage put them into the gaps of
the routed layout, and the finish stage and the ECO rounds deleted them
with ``remove_fillers`` before each edit. Run 25 places them before
detailed routing and keeps them to the end, as the specification's
section 9.4 now states. Its two changes are listed below.

- ``flow/hooks/decap.tcl`` runs as ``PRE_DETAIL_ROUTE_TCL``. It fills every
  gap with decap and fill candidates, keeps the decap cells nearest a clock
  buffer or clock gate (a cell whose output drives a clock net) until they
  hold 1.2 nF, and gives no 10 um square more than 60% of its free sites.
  The kept cells are fixed (``FIRM``).
- The finish stage, the closing round and the ECO rounds remove only the
  plain fill (``remove_fill_cells`` in ``flow/hooks/reroute.tcl``, by the
  cells' names) and refill with ``sg13g2_fill_1`` and ``sg13g2_fill_2``.

The target is the clock network's own charge at a droop of 10%: 22.2 mW at
133.3 MHz and 1.2 V (run 24, typical corner) is 0.14 nC a cycle, and
0.14 nC / 0.12 V is 1.16 nF. ``make decap-cap`` gives each cell's
capacitance from the kit's netlists and typical models (an estimate at one
corner), as the table below shows.

===================  ===========  ===========  ================
Cell                 Size (um)    Capacitance  Leakage at 1.2 V
===================  ===========  ===========  ================
``sg13g2_decap_4``   1.92 x 3.78  17.9 fF      0.33 nA
``sg13g2_decap_8``   3.36 x 3.78  35.5 fF      0.67 nA
===================  ===========  ===========  ================

The plan was reviewed from the requirements and the specification before
the run, and rows DR-22 to DR-27 of the design review hold the findings.
The budget leaves out the registers' own clock-pin charge, about 0.125 nC
a cycle by Liberty, so decap cells alone would hold both charges to 18%
and not 10% (DR-22, open). ``remove_fillers`` deletes every fixed decap cell
that is not ``LOCKED`` (DR-23), which is why the stages remove the fill by
name. The 60% rule per square does not keep room beside every cell, so
the ECO rounds on this base are the test (DR-24).

2 Run 25
========

Run 25 started from run 24's globally routed base (``5_1_grt.odb`` and the
stages before it, copied), since the change reaches no stage before
detailed routing. Its stamps for the tree and global-route stages were
written by the stage runner's hash of the new ``flow/backend.mk``, and
``make close CORES=8`` then ran routing, the finish stage and the closing
round. The kit's extra DRC rules ran on run 24's GDS beside it on eight
cores (section 4), so its times are longer than a run alone.

The hook's header comment was reworded after the run to match the
review (DR-24); its commands are those that run 25 ran. The hook's line
from the route log follows.

.. code-block:: text

   decap: 36834 cells, 1.200 nF, 434542 um2 of 1687158 um2 free (25.8%), farthest 22.8 um from a clock driver

The table below sets the route against run 24's, which had the same
global routes.

==================================  ===================  ===================
Detailed route                      Run 24               Run 25
==================================  ===================  ===================
Violations by pass                  24,334 / 6,120 /     24,340 / 6,125 /
                                    5,344 / 145 / 4 / 0  5,353 / 159 / 0
First route, elapsed and CPU        18 min 45 s, 2 h 12  28 min 46 s, 3 h 20
Route stage with antenna rounds     36 min               59 min
Wire length                         4,898,839 um         4,898,773 um
Vias                                658,073              658,082
Antenna diodes                      24 + 1               24 + 1
==================================  ===================  ===================

Wire length and vias moved by less than 0.01%, so the router kept its
pads clear of the decap cells without detours. The router's CPU time rose
by about half, part of it from the eight DRC threads beside it.

In the four 40 um channels between the SRAM banks, which carry a soft
blockage for global placement, 49 decap cells stand (45 ``decap_8`` and
4 ``decap_4``) among 4,503 fill cells (DR-27).

3 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record CORES=8 SIGNOFF_CORES=5`` then ran the
base's layout checks and sign-off, and the ECO rounds on the new base with
their checks and sign-off. The own check's new ``decap`` line read as
follows on both revisions and on the first round alone.

.. code-block:: text

   PASS decap: 36834 cells, 1.200 nF (at least 1.2), 0 not fixed

On run 24's final base, which has no decap cells, the same check failed
as it must (``FAIL decap: 0 cells, 0.000 nF (at least 1.2), 0 not
fixed``, exit status 1).

Sign-off's verdicts follow.

.. code-block:: text

   SIGNOFF PASS whitchurch_fdc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS whitchurch_fdc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS whitchurch_fdc_eco_round1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The table below sets run 25 against run 24. Every figure is sign-off's,
timing at the slow corner for setup and the fast corner for hold.

==================================  ===============  ===============  ===============  ===============
Figure                              Base, run 24     Base, run 25     ECO, run 24      ECO, run 25
==================================  ===============  ===============  ===============  ===============
Setup, func (7.5 / 7.25 ns)         +0.310 ns        +0.330 ns        +0.157 ns        +0.177 ns
Hold, func                          +0.031 ns        +0.034 ns        +0.031 ns        +0.034 ns
Workload power                      113.49 mW        113.49 mW        117.37 mW        117.38 mW
Leakage power                       0.020 mW         0.047 mW         --               0.047 mW
Static IR drop, worst rail          0.071%           0.123% (VDD)     --               0.127%
DRC (main rules) and LVS            clean            clean            clean            clean
DRC time                            1,508 s          1,689 s          --               1,677 s
LVS time                            1,221 s          1,468 s          --               2,100 s
Placed cells (without fill, decap)  96,469           96,441           96,469           96,441
Cell area                           1.429 mm2        1.429 mm2        1.429 mm2        1.429 mm2
Clock skew, slow                    0.733 ns         0.733 ns         --               0.732 ns
ECO changes (caps 4% / 2%)          --               --               7 resized,       7 resized,
                                                                      5 moved          2 moved
==================================  ===============  ===============  ===============  ===============

The decap cells cost no timing and no power beyond their leakage
(27 uW). M1.b and every other main rule passed, so placing the cells
before detailed routing cures the fault that had kept them out. The ECO
rounds resized seven cells and moved two, 0.01% of instances and 0.00%
of area, so the 40% of free sites left in each square was room enough
(DR-24). The worst VDD drop moved to a hold buffer at the west edge
(``hold32464``), still under a twentieth of the limit. The LVS and DRC
runs on the ECO revision ran beside the first round's own build, which
lengthened them.

The first ECO round alone (``make signoff-eco-round1``) resized five
cells and moved one (0.01% and 0.00%) and passed with +0.072 ns at
7.25 ns and 117.4 mW, where the round's own timing before routing had
read +0.147 ns (run 24's first round alone passed with +0.144 ns). Where
the 0.075 ns went in routing was not traced; the second round, timed on
the wires extracted after the first, ends at +0.177 ns. ``make handoff
handoff-check`` and ``make handoff-eco handoff-check-eco`` then wrote both revisions' views, with no decap or fill
cell in the netlists, and read them back within tolerance at every corner
(``handoff_readback: PASS`` at slow, typical and fast, 358 port figures
each, on both revisions).

4 Not run
=========

- A ``make signoff`` from a clean clone with the decap cells. Run 25
  reused run 24's stages up to global routing.
- A trace of the first round's loss in routing (above).
- The kit's extra DRC rules on run 25's GDS files.
- A measurement of the supply droop. The 1.2 nF rests on the charge
  budget of section 1 and the typical-corner capacitance.
