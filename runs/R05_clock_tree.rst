==============================================================================
R05 Clock tree: SRAM clocks, lane regions and the scan enable
==============================================================================

1 Runs
======

Run 11 took run 10's placed database (commit 844dae7) through the clock
tree and into global routing, with the constraints read again on the built
tree and setup and hold repaired at both corners in one pass. It was stopped
in global routing. Run 12 is the full flow from synthesis with the fixes
below. Timing is read by ``scripts/report_timing.tcl`` at 7.5 ns, slow corner
for setup and fast for hold, with wires estimated from placement.

2 SRAM clocks (run 11)
======================

The tree builder gave the eight SRAMs a tree of their own and balanced it
against the latest register branch with chains of delay buffers, seven in
series in front of one SRAM. Each SRAM was clocked about 0.85 ns after the
registers around it, while its read path is the longest in the design:

    3.339 ^ u_lane1/u_ram_odd/u_macro/A_CLK
    5.580   8.919 ^ u_lane1/u_ram_odd/u_macro/A_DOUT[33]
    0.323   9.242 ^ u_lane1/u_ram_odd/wire35721/X (sg13g2_buf_4)
    0.400   9.642 ^ u_lane1/u_ram_odd/wire35720/X (sg13g2_buf_4)
    0.348   9.990 ^ u_lane1/u_ram_odd/wire35719/X (sg13g2_buf_4)
    -0.688 slack (VIOLATED)

The address and control inputs had 1.28 ns to spare and the data inputs
missed hold by 1.04 ns. The placer had also pulled the read registers up to
three repeaters away from their SRAM, toward the Farrow.

Run 12 takes the SRAM clock pins off the clock net before the tree is built
and joins each to the nearest leaf of the ungated register tree with a free
load after it (``flow/hooks/cts_sram_detach.tcl``, ``cts_repair.tcl``), and
places every read register and its hold multiplexer under its own data-out
pin after global placement (``flow/hooks/read_registers.tcl``). No useful
skew is applied, because with both changes each side of the SRAM has slack:

=============================  ==========  ==========
Before repair                  Run 11      Run 12
=============================  ==========  ==========
SRAM clock after register      +0.85 ns    0.00 ns
Read path slack (worst)        -0.688 ns   +0.608 ns
Address and control slack      +1.283 ns   +2.143 ns
Data input hold slack          -1.037 ns   -0.781 ns
=============================  ==========  ==========

3 Test controls in the flow
===========================

With both test controls freed for repair, the flow found -4.49 ns on
``cmd_tready``: in test mode the configuration reset port reaches the
output through the reset synchronizer's bypass, against the reset's 7.25 ns
bound less the 11 ns output budget. That path exists in no sign-off mode,
so only ``scan_en`` is freed after the tree (its shift paths then get hold
repair) and ``scan_mode`` stays at 0.

Global routing reported ``scan_en`` with 8,095 terminals and no buffer:
held constant by the functional case analysis, it was passed over by every
buffering step. Run 12 frees it for the placement stage's buffering
(``flow/hooks/resize_pre.tcl``), which builds its tree within the fanout
limit of 8.

4 Lane regions
==============

After run 11's tree, legalization moved 2,710 cells more than 40 um (up to
517 um) and left 100 um tiles at the east end of lane 0's band at 102% cell
density. The lane regions acted as fences for the legalizer, which evicted
the clock and repair buffers that landed inside them and pushed neighbours
outward. Global routing then failed to clear its overflow after 60 extra
iterations and the run was stopped. Run 12 lifts the regions once global
placement has used them (``flow/hooks/global_place_post.tcl``): its
legalization after the tree moved no cell further than 87 um (delta HPWL 2%,
against 8%).

5 Repair chains
===============

Run 11's second setup repair, after the repair chains had been removed,
strung nine new ``rebuffer`` cells in series on lane 1's phase accumulator
(1.2 ns). Run 12 repairs the exposed paths by sizing and pin swaps only.

6 Figures
=========

Both runs are compared after the tree and its repair, read by the project's
report with placement-estimated wires at 7.5 ns.

=========================================  ==========  ==========
After the tree and repair                  Run 11      Run 12
=========================================  ==========  ==========
Setup WNS, slow (ns)                       -0.912      -0.668
Setup TNS, slow (ns)                       -38.68      -2.23
Hold WNS, fast (ns)                        -0.022      -0.015
Cells moved over 40 um by legalization     2,710       0
Global-route overflow                      not cleared 0
=========================================  ==========  ==========

Run 12's worst paths were lane 3's rotator products (-0.67 ns), which the
duplicated registers of run 13 address (record R06). Run 12 was routed with
no router violation after antenna repair, but its final stage was never
run: a finish stage started after run 13's RTL had been copied into the
checkout let the flow's own date checks rebuild every stage from synthesis
on top of it. The stages now call the flow's do- targets, so that only the
stage runner, which hashes each stage's inputs, decides what is stale.
