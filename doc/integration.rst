==============================================================================
Whitchurch-FDC integration notes
==============================================================================

.. What the chip must provide around the block

1 Placement on the chip
=======================

The chip holds two instances of Whitchurch-FDC, one per polarization. Each is
a hard block with its pins on three edges, as the table below shows. Every
figure in these notes is of the layout that is handed off, release 1.2,
whose final databases runs 29, 30 and 32 built alike.

=======  ===========================================================
Edge     Ports
=======  ===========================================================
west     channelizer inputs ``s0_axis_*`` to ``s3_axis_*``, lane 0 lowest
east     downlink mapper output ``m_axis_*``
south    command and response streams, clocks, resets and scan
=======  ===========================================================

The square at the block's north-east corner, one fifth of its height on a
side (337.176 um), holds the chip's process monitor. The block has no cells
and no shapes on any layer up to Metal3 in it. The chip places the
monitor's cells there, draws them and their wires on every layer up to
Metal3, and reaches them on Metal1 to Metal3 across the block's north and
east edges. Metal4, Metal5 and TopMetal1 over the square are the block's,
for its straps, wires and fill. The LEF leaves the square to the chip in
this way (section 5.1).

The block is filled to the kit's density rules inside its outline on
every layer up to TopMetal1 (specification, section 9.6), and the hand-off
GDS carries that fill in the block's top cell. The chip's fill step must
leave the block's outline alone on Activ, GatPoly and Metal1 to
TopMetal1, with one exception: around its process monitor in the keep-out
the chip fills Activ, GatPoly and Metal1 to Metal3 itself, since the block
draws nothing there. TopMetal2 is the chip's, and the
block's TopMetal2 density (TM2.c, 25% minimum) is met only by the chip's
grid and fill over it. The global densities of the filled base are given
in the table below.

=========  ===========  ===========  ==========
Layer      Drawn (%)    Filled (%)   Rule (%)
=========  ===========  ===========  ==========
Activ      32.6         37.0         35 to 55
GatPoly    20.3         20.3         15 min
Metal1     30.4         38.0         35 to 60
Metal2     12.7         38.4         35 to 60
Metal3     17.4         36.5         35 to 60
Metal4     11.3         37.3         35 to 60
Metal5     11.4         36.7         35 to 60
TopMetal1  13.5         41.7         25 to 70
TopMetal2  0            0            25 to 70
=========  ===========  ===========  ==========

The block's timing views and plain SPEF leave the fill out, as sign-off
does. With the fill extracted as grounded metal, which bounds what floating
fill can add, the base keeps +0.250 ns of setup at 7.5 ns
(against +0.322 ns without fill) and the faster revision +0.122 ns at
7.25 ns (+0.186 ns). Hold at the fast corner does not get worse (+0.035
against +0.031 ns). The filled
SPEF is handed off beside the plain one (section 5).

2 Clocks and resets
===================

``clk_core`` runs at 133.3 MHz (137.9 MHz in the faster revision) and
``clk_cfg`` at 50 MHz, asynchronous to it. In scan shift both run at 25 MHz
from their own pins. Each reset is active low, may change at any time, and
must be held for at least 160 ns with its clock running. The block samples
assertion and release on its own clock edges, so its output ports change
only on rising edges of their own clock, also when a reset falls:
``cmd_tready`` closes two edges, and the logic and the output ports clear
three edges, after the fall. Samples
and commands offered in the first two edges are still taken.

The chip's clock tree must balance the two blocks against the clock
arrival inside each. The table below gives the latency from each clock
port to the register clock pins and to the SRAM clock pins of the base,
on the hand-off wires and without derates, as ``make clock-latency``
wrote it into ``build/handoff/base/clock_tree_*.txt``. The ECO revision
keeps the base's clock tree (``make clock-latency-eco``).

=========  =======================  =====================  =====================
Corner     ``clk_core`` registers   ``clk_core`` SRAMs     ``clk_cfg`` registers
           earliest, mean, latest   earliest, latest       earliest, latest
=========  =======================  =====================  =====================
slow       2.214, 2.504, 2.966 ns   2.505, 2.906 ns        1.899, 2.275 ns
typical    1.370, 1.549, 1.848 ns   1.546, 1.793 ns        1.164, 1.380 ns
fast       0.893, 1.015, 1.225 ns   1.017, 1.178 ns        0.748, 0.878 ns
=========  =======================  =====================  =====================

The port budgets of section 5 count from the mean arrival at the
registers on each port's path, so a chip tree that delivers the clock to
both blocks' ports at the same time keeps both blocks' budgets.

The router that feeds ``cmd_*`` and takes ``rsp_*`` must reset its own partial
command and response packets with ``rst_cfg_n``. The block discards a partial
command and never completes a response cut by the reset.

The two blocks release their resets through their own synchronizers, so their
sample counters may differ by one cycle. The controller reads each block's
COUNT registers before it programs an apply count.

3 Power
=======

The block's supply pins are its TopMetal1 straps, VDD and VSS, running north
to south over the whole core. The chip's TopMetal2 grid lands on them; the
block draws nothing on TopMetal2. The static IR-drop figures of this block
assume feed points where a TopMetal2 grid at the pitch given in the
specification crosses the block's TopMetal1 straps, and the chip's own drop
adds to them, so the chip budget must leave the block its share of the 3%
limit.

The block holds 55,845 decap cells between VDD and VSS, 1.817 nF in all
(typical estimate), beside its clock buffers and clock gates. They are
sized to the clock network's own charge a cycle, with more in the tiles
where that charge is densest, so the chip's grid and decoupling must
still carry the registers' clock charge and the logic's switching current.

4 Revisions
===========

The block is to be delivered in two revisions built from one frozen routed
database. They share the outline, the pins, the macro placement, the power
grid and the clock tree, so either drops into the same place on the chip.
Both are built by ``make signoff`` from the committed files, the ECO
revision by two ECO rounds on the base's final database (specification,
section 12).

=========  ==========  ===========================  =========================
Revision   clk_core    Sample input / output delay  Views
=========  ==========  ===========================  =========================
base       133.3 MHz   3.0 ns / 3.75 ns             ``make handoff``
eco        137.9 MHz   2.9 ns / 3.625 ns            ``make handoff-eco``
=========  ==========  ===========================  =========================

Each folder holds the views of section 5. The ECO revision differs from
the base only in the cells that its rounds resized or moved, and in the
wires of the nets that those cells touch.

5 Hand-off views
================

``make handoff`` writes the base revision's views into ``build/handoff/base``
from the base's final database, and ``make handoff-eco`` writes the ECO
revision's into ``build/handoff/eco`` from its own, at 7.25 ns. The ECO
recipe is the base's with the ECO revision's period and results folder.
Each folder holds the files listed in the table below.

=====================================  ===============  ===============================================
File                                   Corner or mode   Written by
=====================================  ===============  ===============================================
``whitchurch_fdc.gds``                 --               copy of the filled GDS (section 1)
``whitchurch_fdc.lef``                 --               ``write_abstract_lef``, mended (5.1)
``whitchurch_fdc.v``                   --               ``write_verilog``, fill and decap cells left out
``whitchurch_fdc_CORNER_late.lib``     slow, typ, fast  ``scripts/handoff.tcl``, a session each (5.2)
``whitchurch_fdc_CORNER_early.lib``    slow, typ, fast  ``scripts/handoff.tcl``, the same session (5.2)
``whitchurch_fdc_CORNER.spef``         slow, typ, fast  ``flow/hooks/extract_corners.tcl``
``whitchurch_fdc_filled_CORNER.spef``  slow, typ, fast  the same, with the fill as grounded metal (1)
``whitchurch_fdc_MODE.sdc``            func, shift      ``write_sdc`` of the project's SDC (5.3)
=====================================  ===============  ===============================================

The corners are sign-off's. Slow is 1.08 V at 125 C with 1.12 times the
nominal wire capacitance, typical 1.20 V at 25 C, and fast 1.32 V at -40 C
(the SRAM's view at -55 C) with 0.88 times the capacitance. The wires are
extracted once with the kit's rules, in a session of their own. The timing
views and the plain SPEF leave the fill out, as sign-off does. The filled
SPEF gives each net the most capacitance that its floating fill can add,
so a chip check of setup through the block can use it, while hold is
checked on the plain one.

5.1 Abstract
------------

The LEF blocks Metal4 and Metal5 over the whole outline, and every layer
up to Metal3 over the outline less the keep-out. Its footprint is two
OVERLAP rectangles that also leave the keep-out out, so the chip can place
its monitor's cells there (section 1). The database's routing obstructions
on Metal1 to Metal3 over the keep-out serve the block's own router and
are not carried to the chip. TopMetal1 is blocked only between and beyond
the supply straps, where the chip's TopMetal2 grid lands, and TopMetal2 is
free. Each signal pin carries the gate or diffusion area of the cells on
its net, from the kit's cell LEF. The metal area of the block's own wire
on each port net is not given.

``write_abstract_lef`` blocks every layer in use over the whole outline
and gives the pins no antenna areas, so ``scripts/handoff.tcl`` mends its
text for the keep-out, the footprint, TopMetal1 and the antenna areas.
In OpenROAD the legalizer (``detailed_placement``) and the overlap check
of ``check_placement`` read the footprint, while the padding check of
``check_placement`` reads the outline and reports a cell in the keep-out
as a fault of the block.

5.2 Timing views
----------------

Each corner has two Liberty views of the block, a late one for max
(setup) analysis and an early one for min (hold) analysis. The chip's
timer must read them as a pair, in OpenSTA as ``read_liberty -max`` and
``read_liberty -min``, elsewhere as a late and an early library set. A
timer that reads only the late view takes the latest clock-to-output for
hold too, which is optimistic.

Both views are written from the functional constraints with propagated
clocks, in a session that holds its corner alone, so that no corner takes
another's clock-to-output delays. The constraints are read without their
driving cell, which the tool would otherwise count into every arc, so each
clock pin is taken with a sharp edge. The clock pins carry the tree's
latency, 1.83 to 2.61 ns for ``clk_core`` at the slow corner, in nominal
clock-tree-path arcs.

The views carry the block's on-chip variation as sign-off applies it,
with the specification's derates of 5% early and late on cells and nets.
The late view holds each output's latest clock-to-output with the clock
tree and the data path 5% slow, and the early view its earliest with both
5% fast. The load slope of each table is the output driver's own delay
and takes the derate of its side. An input's setup value is its data path
5% slow against the capture clock 5% fast, and its hold value the
reverse, each with the library's setup or hold time. Both views hold the
same setup and hold values. The chip must not derate the block's arcs
again (in OpenSTA, ``set_timing_derate -early 1.0 -cell_delay`` and
``-late 1.0`` on the block's instance), while its own derates still apply
to its clock tree up to the block's clock pins.

``write_timing_model`` sets the derates aside while it writes and gives
each output only its latest clock-to-output, so its file serves as a
template. ``scripts/handoff.tcl`` times every check and clock-to-output in
it again with the derates in force and writes the values into both views.
Liberty has no early table beside a late one in an arc, and OpenSTA keeps
only one of two like arcs between the same pins, so the two values are
two files.

Most outputs change earliest and latest through one path, and their two
views differ by the derates alone. ``cmd_tready`` differs most, since its
earliest change starts at the second stage of the ``clk_cfg`` reset
synchronizer and its latest at the third. The table below gives the
earliest and latest change of the three outputs with the widest spread,
read back as section 5.4 does (from the clock's edge at the test top's
clock port, through ``sg13g2_buf_2`` and into 20 fF), against sign-off's
figure, for the base in ns.

======  ===============  ==============  ==============  ==============  ==============
Corner  Port             Earliest, view  Earliest,       Latest, view    Latest,
                                         sign-off                        sign-off
======  ===============  ==============  ==============  ==============  ==============
slow    ``cmd_tready``            2.895           3.034           3.991           4.145
slow    ``scan_out[0]``           3.700           3.817           4.272           4.401
slow    ``scan_out[4]``           3.490           3.609           4.008           4.140
typ     ``cmd_tready``            1.774           1.831           2.455           2.518
typ     ``scan_out[0]``           2.269           2.332           2.638           2.705
typ     ``scan_out[4]``           2.122           2.184           2.459           2.529
fast    ``cmd_tready``            1.164           1.178           1.611           1.627
fast    ``scan_out[0]``           1.502           1.536           1.717           1.754
fast    ``scan_out[4]``           1.377           1.407           1.577           1.612
======  ===============  ==============  ==============  ==============  ==============

Every output figure of the views lies 0.008 to 0.156 ns before
sign-off's, most at the slow corner, which is the slope of the clock that
the views take as a sharp edge (section 5.4). A timer that reads the late
view alone takes the earliest change of ``cmd_tready`` at the slow corner
as 3.991 ns, 0.96 ns after sign-off's.

The shift mode is left out, and the scan ports are timed in shift with
the netlist, the SPEF and ``whitchurch_fdc_shift.sdc``.

5.3 Constraints
---------------

Each mode's SDC is the project's, read on the final database with all
three corners and their wires loaded and written back by ``write_sdc``. It
sources nothing, and every budget is a plain number. Each port delay
counts from the register clock pin that lies nearest the clock's mean
arrival at all three corners together, which for the base is
``u_lane2/u_rotator/phi[9]`` for ``clk_core`` and
``u_lane_regs2/gen_word[1].value[13]`` for ``clk_cfg``. Sign-off picks the
nearest at each corner alone.

5.4 Read-back
-------------

``make handoff-check`` (``make handoff-check-eco`` for the ECO revision)
reads the views back and fails on an error or on a difference over its
tolerance. Each mode's SDC is read in plain ``sta`` with the hand-off
netlist and SPEF and must give, without a warning, the same worst slacks
and the same port arrivals and required times as the project's SDC on the
final database. For the base both give sign-off's worst functional
slacks, 0.322 ns of setup and 0.031 ns of hold. Each corner's late and
early timing views and the LEF are then read in a fresh OpenROAD session
under ``tests/cases/handoff_top.v``, whose ports are the block's, with
``tests/cases/handoff_top.sdc``. The top applies sign-off's derates to its
own cells and none to the block, as section 5.2 asks of the chip. The LEF
is checked against the floorplan of the specification (section 9): pins on
their edges, supply straps open, no obstruction or pin up to Metal3 in the
keep-out, Metal4 and Metal5 blocked over it, and a footprint that is the
outline less the keep-out. A placement trial places the block on a chip
floorplan and legalizes a cell in each corner of the keep-out, which must
stay where it stands, and one on the footprint beside it, which must be
moved. Each port's figures through the views are compared with those of
sign-off's port report, into ``readback.txt``.

Each figure counts from the clock's edge at the top's clock port. Setup is
the latest input arrival that the block captures and hold the earliest
input change that it tolerates. The output figures are the latest output
change, through the late view, and the earliest, through the early view.
The table below gives, for each corner and figure, the port nearest its
tolerance for the base, in ns.

======  ==========  =====================  ======  ========  ==========  =========
Corner  Figure      Port                   View    Sign-off  Difference  Tolerance
======  ==========  =====================  ======  ========  ==========  =========
slow    setup       ``scan_in[7]``         -1.023    -1.023       0.000      0.456
slow    hold        ``cmd_tdata[1]``        0.702     0.809       0.107      0.440
slow    output_max  ``rsp_tdata[6]``        3.401     3.557       0.156      0.200
slow    output_min  ``rsp_tdata[2]``        3.602     3.743       0.141      0.200
typ     setup       ``scan_in[6]``         -0.270    -0.277      -0.007      0.339
typ     hold        ``scan_in[1]``          0.726     0.835       0.110      0.390
typ     output_max  ``scan_out[3]``         2.362     2.434       0.071      0.200
typ     output_min  ``scan_out[3]``         2.061     2.126       0.065      0.200
fast    setup       ``scan_in[6]``         -0.198    -0.187       0.011      0.290
fast    hold        ``scan_in[1]``          0.481     0.562       0.081      0.324
fast    output_max  ``scan_out[3]``         1.544     1.583       0.039      0.200
fast    output_min  ``scan_out[3]``         1.365     1.400       0.036      0.200
======  ==========  =====================  ======  ========  ==========  =========

The difference is sign-off's figure less the view's. The views take the
clock pins with a sharp edge, while sign-off drives them through
``sg13g2_buf_2``, whose slope adds up to 0.16 ns of latency at the slow
corner. The latest and the earliest output change must
therefore each agree within 0.20 ns either way. An input's path through
the block is at most its clock's latency L plus its figure, and an input
may be looser in the view by 0.20 ns plus 5% of twice L and its figure, a
margin kept from the views that had no derates. Sign-off's report keeps
only the worst path into each endpoint, so an input's figure there can
come from a shorter path than the port's worst, and an input may be
stricter in the view by any amount. For the base, 31 or 32 setup
figures at each corner are stricter in the view, those of the command
data by up to 4.0 ns at the slow corner.

The views of both revisions read back within these tolerances at every
corner, 358 port figures each, and their LEF passes every check above.
The check is seen to fail on two bad inputs at the end of each run. The
slow corner's early view with the clock-to-output of ``cmd_tready``
moved 0.5 ns later, near its late view, fails on that port's earliest
change by -0.361 ns against 0.200 ns. The LEF without its footprint and
with Metal2 blocked over the outline fails on the Metal2 obstruction in
the keep-out and in the placement trial.

Some figures were not compared. About a third of the inputs start no
endpoint's worst path in sign-off's report and so have no sign-off figure
(34 to 38 setup and 33 hold figures for the base, among them
``s2_axis_tdata``, ``s3_axis_tdata``, ``cmd_tlast`` and ``rsp_tready``).
The resets, which only a ``set_max_delay`` bound constrains, have a setup
arc in the views but no port delay, and ``scan_en`` and ``scan_mode``,
which case analysis holds, have no arcs. Neither was compared, nor were
the clock pins' latency arcs, the load slope of the clock-to-output
tables beyond the top's 20 fF, the pin capacitances or the shift mode. The
GDS is a copy of the final one and was not read back, and the netlist and
SPEF were read only by the SDC's check.
