==============================================================================
R07 Repair stage on the routed wires and the 137.9 MHz ECO
==============================================================================

1 Runs
======

Run 16 is run 15's placement (the content stamps of every stage up to
global routing matched the scripts of commit 54fdf03) through detailed
routing, the repair stage and GDS. Its repair stage was run three times
while the faults below were found. Run 17 is the final form: run 16's
routed database through the repair stage and two closing timing rounds
(the base's flow as at commit f49bc5f; later commits change only the ECO
rounds), the whole sign-off of the base, and the ECO rounds at 7.25 ns on
it, which stopped in the tools.

2 Faults in the repair stage
============================

A timing round on run 14's routed base at 7.25 ns read lane 2's delay
accumulator at -0.129 ns, where sign-off read +0.068 ns on the same
database. The repair stage had read the kit's cell Liberty (revision
0.1.4), while the flow and sign-off read the platform's (0.1.3), whose pin
capacitances differ. With the platform's cell Liberty the session agrees
with sign-off to the picosecond (+0.031 ns setup, +0.005 ns hold). The SRAM's
Liberty stays the kit's, because the platform's copy gives the data outputs
a maximum load of ``"6.4e-14"`` pF, which stops repair_design:

    [ERROR RSZ-0169] Max cap for driver u_lane3/u_ram_odd/u_macro/A_DOUT[9]
      of type RM_IHPSG13_1P_256x64_c2_bm_bist is unreasonably small 0.000pF.

Three faults of the tools followed, each on a database read afresh:

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_lane1/u_rotator/place22159/X' ... found route to 1 pins, expected 3
    [ERROR GRT-0703] No segment was found in the routing that connects to
      the pin position.
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(45.755, 148.89)
      end=(45.6, 149.52), layer Metal3 on net net92

The first two come from the resizer reading the router's stale guides while
the global router's incremental mode is open. The repair now reads the
extracted wires over placement estimates, so that a changed net is
estimated from its Steiner tree, and the global router runs only after the
repair. The third came only where the session had extracted its own wires,
so extraction now runs in a session of its own
(``flow/hooks/extract_corners.tcl``), which also scales the capacitance by
1.12 for the slow corner and 0.88 for the fast corner, as sign-off does.
Run 14's repair had read nominal wires at both corners, which is why its
load misses (314 fF) were not seen.

The second attempt on run 16 reached +0.311 ns in the session, but
sign-off read -1.108 ns on lane 2's phase sum:

    fail setup/func/slow_1p08V_125C: -1.1078 ns (at least 0),
      u_lane2/u_rotator/phi[0]$_DFF_PN0_/Q to u_lane2/u_rotator/phi[8]$_DFF_PN0_/D

The path ran through 47 ``sg13g2_buf_1`` repair buffers in series. The
stage now strips chained repair buffers after its first setup pass, as the
clock-tree stage does, and mends the rest without buffering. With that, its
third attempt reached +0.306 ns and +0.030 ns in the session, but a timing
round on the routed result read +0.142 ns at 7.5 ns and -0.005 ns of hold
at lane 2's SRAM data input: the 813 rerouted nets had been timed on
Steiner estimates.

3 Closing rounds
================

The finish stage therefore ends with a timing round
(``flow/hooks/timing_round.tcl``) on the wires extracted after the repair.
It repairs slew, load, setup and hold, sizes up or buffers any driver that
repair_design leaves over a limit, and reroutes only what it changed. On
run 17's base it added 31 cells (hold buffers and slew buffers), sized one
driver up and rerouted 51 nets; sign-off's timing then read:

    PASS  slack        36 of 36 items passed
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
      fanout34151/X 309 fF (at most 300), u_lane2/u_ram_odd/read_data[51]$_DFFE_PP_/Q 306.3 fF

Both nets were the round's own, again timed on estimates. A second round
on the wires extracted after the first (``make close``) added three
buffers and rerouted six nets. The ECO revision is built the same way: two
rounds at 7.25 ns, because one round on run 17's first base left lane 2's
read capture 12 ps short once its rerouted nets were extracted:

    fail setup/func/slow_1p08V_125C: -0.011602 ns (at least 0),
      u_lane2/u_ram_odd/read_capture$_DFF_PN0_/Q to
      u_lane2/u_ram_odd/read_data[34]$_DFFE_PP_/D

The first ECO round on the closed base then stopped twice in the same
place, a sizing move of repair_timing:

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     6# rsz::SizeUpMove::doMove(sta::Path const*, float)

Routing every net globally before the repair let the sizing run but
brought back RSZ-0074. replace_cell outside repair_timing had run on the
same kind of database, so the ECO rounds now repair setup with
``flow/hooks/upsize_paths.tcl``, which sizes up by one step the drivers on
every path under the margin, pass by pass (``FDC_ROUND_OWN_SIZING``). The
base's rounds keep the resizer's own setup repair.

A trial revision on run 17's first base passed ``frozen`` (ports, logic, clock tree, pins,
pin order and outline against the base) and ``equiv`` against the frozen
synthesized netlist, with 4 cells added, 2 removed and 2 resized.

4 Results
=========

``make signoff`` rebuilt the base from run 16's routed database (every
earlier stage current by its content stamp) and stopped at the ECO stage.
The whole sign-off of the base and the project's own layout checks were
then started by hand with the target's own commands, at commit 8cf4f71.
The verdict:

    SIGNOFF PASS whitchurch_fdc: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record

Every own layout check passed (routed floorplan and scan check, keep-out
in the database and the GDS, TopMetal2, scan flush through all eight
chains of the final netlist, four-state on the RTL and the final netlist).
The sign-off figures against run 14's are compared in the table below.

=========================================  ==============  ==============
Sign-off                                   Run 14          Run 17
=========================================  ==============  ==============
Verdict                                    FAIL            PASS
Setup, func, slow (ns)                     +0.281          +0.189
Hold, func, fast (ns)                      +0.005          +0.034
Slew / load pins over (slow)               9 / 5           0 / 0
DRC markers (main rules)                   NW.b1 (2)       0
Power on the workload (mW)                 141.1           141.3
IR drop, worst rail                        0.07%           0.12%
Clock latency / skew (ns)                  2.63 / 0.52     2.59 / 0.54
Cell area (mm2)                            1.495           1.496
=========================================  ==============  ==============

The ECO revision was not built. At 7.25 ns the base reads -0.061 ns of
setup on 11 endpoints (lane 2's read capture to its read registers) and
+0.034 ns of hold, so the round has a small setup repair to make, but every
form of it tried on this database stopped in the tools (section 3). The
item stands in ``signoff/pending``. The ECO's sign-off configuration,
caps check and frozen table were exercised on the trial revision of run
17's first base, which passed ``frozen``, ``equiv``, ``structure``,
``crossings``, ``placement``, ``routing``, ``power`` and ``grid`` at
7.25 ns and missed ``slack`` by 12 ps and ``electrical`` at two pins.

``make handoff`` wrote the base's views of run 17 (GDS, LEF, netlist,
SDC, and Liberty and SPEF for the slow, typical and fast corners, each
corner in a session of its own). Not run: a whole ``make signoff`` from an
empty build folder at this commit (runs 16 and 17 reused run 15's stages
through global routing, whose content stamps matched).
