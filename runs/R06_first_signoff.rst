==============================================================================
R06 Frozen RTL to GDS and the first whole sign-off run
==============================================================================

1 Runs
======

Run 13 is the frozen RTL (commit d0e974b) through the whole flow on 7
threads: synthesis, floorplan, placement, clock tree, global and detailed
routing, fill and GDS, 71 minutes of flow time. The whole ``signoff run``
on it (commit 8adb1c0) is the first one. Run 14 is run 13's routed database
after the post-route repair stage that this run called for, followed by a
second whole sign-off run.

2 Duplicated Farrow and coefficient registers
=============================================

Lane 3's rotator products had set the placed slack since run 6. Each bit of
the interpolated value and of each rotator coefficient drove up to 26
partial-product gates, and the value crossed about 800 um from the Farrow
to the rotator inside the product's cycle. Each is now registered twice, one
copy for the cosine and one for the sine products, in the same cycle as
before, so the latency stays at 7 cycles and the bench passes unchanged.
Yosys keeps the copies apart only with ``keep`` on the ``always_ff`` block
that writes them (48 copy flops in each Farrow, 52 in each rotator; 8,294
flops in all).

=============================================  ==========  ==========
Placed, slow corner, 7.5 ns                    Run 12      Run 13
=============================================  ==========  ==========
Setup WNS (ns)                                 -0.579      -0.140
Setup TNS (ns)                                 -1.73       -0.41
Worst endpoint                                 lane 3      lane 2
                                               rotator     rotator phi
=============================================  ==========  ==========

The placement target of about -0.375 ns is met.

3 First whole sign-off run (run 13)
===================================

Every check ran. These passed: lock, design, size, bench, structure,
crossings, coverage, equiv, rtl, gatesim, placement, macros, grid, routing,
antenna, power, ir, lvs, corners, parasitics, clocks, sdc, constrained and
exceptions. The others, in the tool's own lines:

    fail setup/func/slow_1p08V_125C: -0.39229 ns (at least 0),
      u_lane2/u_ram_odd/read_capture$_DFF_PN0_/Q to
      u_lane2/u_ram_odd/read_data[55]$_DFFE_PP_/D; 16 of 17229 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.051823 ns (at least 0),
      u_lane2/u_scheduler/word_address[0]$_DFF_PN0_/Q to
      u_lane2/u_ram_even/u_macro/A_ADDR[0]; 9 of 17201 endpoints miss
    fail output_setup/shift/slow_1p08V_125C: -14.1 ns (at least 0),
      rst_cfg_n to cmd_tready
    fail slew/func/slow_1p08V_125C: 216 pins over; worst
      u_lane3/u_gate_accumulator/u_cell/SCE 4.587 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 40 pins over; worst
      u_cmd_port/_1189_/X 390.2 fF (at most 300)

Three classes follow from them:

- Setup. Each read capture flop drives the hold multiplexers of its 64 read
  registers, which now sit under the SRAM's 763 um row of data-out pins.
  The placer's fanout tree for it is a chain of single-drive buffers with
  about 200 fF each (1.3 ns a stage). The flow repairs against estimated
  wires, which put these nets well under their extracted load.
- Slew and load. ``scan_mode`` reaches every clock gate's test input with
  no buffer: held at 0 by case analysis, it is skipped by every buffering
  step, as ``scan_en`` was before run 12. The load misses are long nets
  whose extracted capacitance, 12% over nominal at the slow corner, is above
  the library's 300 fF.
- Shift-mode reset path. In test mode the reset synchronizers are bypassed,
  so ``rst_cfg_n`` reaches ``cmd_tready`` through the bypass, against the
  reset's 7.25 ns bound less the shift mode's 20 ns output budget. The
  resets are held released while the chains shift, so the shift constraints
  now set both to 1 by case analysis, and functional mode times them.

The first two are repaired by a stage of its own after routing
(``flow/hooks/post_route_repair.tcl``): it reads the routed database with
the extracted parasitics of both corners, frees ``scan_mode`` for slew and
load repair, repairs setup and hold, reroutes only the nets whose pins
changed or moved (944), repairs antennas and refills the rows. Inside the
flow it extracts with the kit's nominal rules; on run 14 it read sign-off's
own parasitics.

    [INFO RSZ-0094] Found 14 endpoints with setup violations.
        final | ... | 0.133 | 0.0 | 0.0 | 0 |
    [INFO RSZ-0032] Inserted 115 hold buffers.
    post_route_repair: 944 nets to route again

4 Second whole sign-off run (run 14)
====================================

The repair reached +0.133 ns of setup on the extracted wires with three
resized cells and inserted 115 hold buffers; one round of antenna repair
after the reroute left none. The DRC's extra rules were left out, as the
release bar does for a block over 10,000 cells: on run 13 four of their six
parts had found nothing and two had not finished after an hour. Every
check passed but two:

    fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions
      (different net) is 1.8 um' at (1246.96, 1532.07), (422.80, 1532.07)
    fail slew/func/slow_1p08V_125C: 9 pins over; worst
      u_lane0/u_ram_even/u_macro/A_DIN[47] 0.9609 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst
      u_cmd_port/_1119_/X 314.3 fF (at most 300)
    fail port_buffers: 5 ports meet logic with no buffer or pad between:
      scan_in[1], scan_in[2], scan_in[4], scan_in[5], scan_in[6]

- NW.b1. The rows were cut at the macro edges, so the row under each of
  row D's SRAMs kept its n-well 1.57 um from the SRAM's. The rows are now
  cut with a halo of one row height (``flow/hooks/tapcell.tcl``); on the
  floorplan stage that removes the row under row D and the row over row A,
  and placement with it (run 15, stopped after placement) still meets the
  floorplan check.
- Slew into the SRAMs' data inputs. The hold buffers that the repair put in
  front of them are slow delay cells, and the SRAM pins allow 0.6 ns. The
  repair stage now repairs slew and load once more after timing.
- Scan inputs. The stitch connected five scan input ports straight to their
  first flop; it now gives each one a buffer.

Neither fix has been through the whole flow yet.

5 Figures
=========

The two whole runs are compared below (sign-off's own figures; run 13's
from its log, the run stopped in its DRC).

=========================================  ==============  ==============
Sign-off                                   Run 13          Run 14
=========================================  ==============  ==============
Setup, func, slow (ns)                     -0.392          +0.281
Hold, func, fast (ns)                      -0.052          +0.005
Slew pins over (slow)                      216             9
Load pins over (slow)                      40              5
Shift-mode reset path (ns)                 -14.1           not a path
DRC markers (main rules)                   NW.b1 (2)       NW.b1 (2)
Power on the workload (mW)                 --              141.1
IR drop, worst rail                        passed          0.07%
Clock latency / skew (ns)                  --              2.63 / 0.52
=========================================  ==============  ==============

The hand-off script (``scripts/handoff.tcl``) was run on run 14's database
for the slow, typical and fast corners, each in a session of its own, and
wrote the LEF, three Liberty views, three SPEF files (nominal rules), the
netlist and the resolved SDC. Not run: a full ``make signoff`` from a clean
checkout at the present commit.
