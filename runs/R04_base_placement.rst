==============================================================================
R04 Base placement: rotator stages, repair and the outline
==============================================================================

1 Runs
======

Runs 6 to 10 place the base netlist (``FRAC_BITS`` 6, ABC's speed script)
on the designed floorplan: outline from the netlist, macro rows, lane strips,
pins by edge, keep-out, grid, scan replacement after the floorplan and eight
chains stitched after global placement. Timing is read by
``scripts/report_timing.tcl`` at the slow corner, 7.5 ns, 5% derates, with
wires estimated from placement.

2 First placement without setup repair (run 6)
==============================================

The flow's placement stage repairs only slew and capacitance. The worst 200
endpoints sat in the rotators' first multiply cycle:

    summary setup
    worst slack max -2.271
    tns max -135.09

    Startpoint: u_lane3/u_rotator/cr[4]$_DFF_P_
    Endpoint: u_lane3/u_rotator/term_i_low[11]$_DFF_P_
    ...  2.347 u_lane3/u_rotator/place34572/X (sg13g2_buf_1)
    ...  9.177 u_lane3/u_rotator/_10775_/Y (sg13g2_xnor2_1)
    -2.271 slack (VIOLATED)

Each coefficient bit drove 26 partial-product gates through a chain of
single-drive buffers (2.3 ns), and the cycle held two 13 x 8 products and
their difference. The rotator now registers its eight partial products and
forms the sums in the second cycle, and placement ends with setup repair
against the ECO margin of 0.25 ns (``flow/hooks/place_repair.tcl``).

3 Repair chains (runs 7 and 8)
==============================

After repair the worst path held 30 ``rebuffer`` cells in series (3.6 ns) on
a side branch of one rotator sum. Removing every repair buffer that drives
only another repair buffer (92 cells) took WNS from -0.448 to -0.199 ns and
TNS from -5.14 to -0.60 ns on the same database; the flow now does this after
each repair.

4 Outline and lane 3 (run 9)
============================

The floorplan check failed the starting utilization twice: 50.76%, because
the outline hook counted ABC's buffers, which the floorplan then removes, and
53.35%, because it counted each tie cell once although the floorplan gives
every tied pin its own. The hook now removes the buffers itself and counts
one tie cell per load. The same run put lane 3's rotator furthest from its
lane, south of the keep-out:

    -0.73 u_lane3/u_rotator/term_q[16]$_DFF_P_/D
    -0.67 u_lane3/u_rotator/cosine_scaled[8]$_DFF_P_/D

The gain product (12 x 11) is now split at magnitude bit 6 across the two
coefficient cycles, and each term is one four-operand sum, which synthesis
builds as a carry-save tree. The rotator's own self-check (11,233 samples)
and the twelve bench runs pass after both changes.

The placed database of run 9 also had 31,010 supply pins on no net: the
buffers added after the grid had not been connected. Placement now ends
with ``global_connect``, and the floorplan check counts open supply pins.

5 Figures
=========

The runs are compared below (setup at the slow corner, hold at the fast
corner before any hold repair, area of the standard cells).

=====  ===========================================  ========  ========  ========  ==========
Run    Change                                       WNS (ns)  TNS (ns)  Hold      Cells area
=====  ===========================================  ========  ========  ========  ==========
6      speed script, no setup repair                -2.271    -135.1    -0.406    --
7      rotator products registered, repair          -0.448    -5.14     -0.368    1.40 mm2
8      run 7 with the repair chains removed         -0.199    -0.60     --        1.40 mm2
9      outline without ABC buffers, chains removed  -0.729    -7.82     -0.526    1.39 mm2
10     gain product split, four-operand sums        -0.625    -3.86     -0.458    1.38 mm2
=====  ===========================================  ========  ========  ========  ==========

6 Where run 10 stands
=====================

Run 10 meets the floorplan and scan targets (starting utilization 52.06%,
chains of 1,147 to 1,148 and 605 to 606 flops) and passes the early
sign-off of its constraints, but its setup slack is 0.25 ns short of the
placement target of about -0.375 ns. The flow's own estimate at the end of
placement is -0.473 ns, TNS -0.78 ns. The worst path now runs from lane 3's
Farrow output into the rotator's first product cycle:

    Startpoint: u_lane3/u_farrow/h[0][3]$_DFF_P_
    ...  1.079 u_lane3/u_rotator/place30434/X (sg13g2_buf_8)
    ...  7.567 u_lane3/u_rotator/place23222/X (sg13g2_buf_2)
    -0.625 slack

About 1.1 ns of it is the interpolated value's fan-out across the 13 x 7
partial products, and the rest the product itself. Lane 3's Farrow and
rotator sit south of the keep-out, furthest from its region. Not yet tried:
a region or guide for each lane's Farrow and rotator at its band's east end,
and a Farrow output register placed at the rotator (a change of the output
latency, which the specification fixes at 7 cycles, so it must use the one
reserve cycle of the read-to-output budget without moving y(n)).
