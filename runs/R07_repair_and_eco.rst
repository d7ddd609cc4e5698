==============================================================================
R07 Repair stage on the routed wires and the 137.9 MHz ECO
==============================================================================

1 Runs
======

Run 16 is run 15's placement (the content stamps of every stage up to
global routing matched the scripts of commit 54fdf03) through detailed
routing, the repair stage and GDS. Its repair stage was run three times
while the faults below were found. Run 17 is the final form: run 16's
routed database through the repair stage and a closing timing round of
commit COMMIT_FLOW, then the ECO round at 7.25 ns on the routed base, and
``make signoff`` over both revisions.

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

That trial revision passed ``frozen`` (ports, logic, clock tree, pins,
pin order and outline against the base) and ``equiv`` against the frozen
synthesized netlist, with 4 cells added, 2 removed and 2 resized.

4 Results
=========

RESULTS_TABLE
