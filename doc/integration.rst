==============================================================================
Whitchurch-FDC integration notes
==============================================================================

.. What the chip must provide around the block

1 Placement on the chip
=======================

The chip holds two instances of Whitchurch-FDC, one per polarization. Each is
a hard block with its pins on three edges, as the table below shows.

=======  ===========================================================
Edge     Ports
=======  ===========================================================
west     channelizer inputs ``s0_axis_*`` to ``s3_axis_*``, lane 0 lowest
east     downlink mapper output ``m_axis_*``
south    command and response streams, clocks, resets and scan
=======  ===========================================================

The square at the block's north-east corner, one fifth of its height on a
side, is kept free of cells and of Metal1 to Metal3 for the chip's process
monitor. The chip routes nothing on Metal1 to Metal3 there either.

The block is filled to the kit's density rules inside its outline on
every layer up to TopMetal1 (specification, section 9.6), and the hand-off
GDS carries that fill in the block's top cell. The chip's fill step must
leave the block's outline alone on Activ, GatPoly and Metal1 to
TopMetal1, with one exception: around its process monitor in the keep-out
the chip fills Activ, GatPoly and Metal1 to Metal3 itself, since the block
draws nothing there. Metal4, Metal5 and TopMetal1 are already filled over
the keep-out, and the LEF blocks them. TopMetal2 is the chip's, and the
block's TopMetal2 density (TM2.c, 25% minimum) is met only by the chip's
grid and fill over it. The global densities of the filled base of runs 29 and 30
are given in the table below.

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
fill can add, the base of runs 29 and 30 keeps +0.250 ns of setup at 7.5 ns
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
port to the register clock pins and to the SRAM clock pins of the base
of run 24 (built at commit fcc2502), on the hand-off wires and without
derates, as ``make clock-latency`` wrote it into
``build/handoff/base/clock_tree_*.txt``.
The ECO revision keeps the base's clock tree (``make clock-latency-eco``).

=========  =======================  =====================  =====================
Corner     ``clk_core`` registers   ``clk_core`` SRAMs     ``clk_cfg`` registers
           earliest, mean, latest   earliest, latest       earliest, latest
=========  =======================  =====================  =====================
slow       2.213, 2.502, 2.947 ns   2.483, 2.913 ns        1.906, 2.275 ns
typical    1.370, 1.548, 1.836 ns   1.533, 1.803 ns        1.168, 1.380 ns
fast       0.893, 1.014, 1.213 ns   1.009, 1.187 ns        0.750, 0.878 ns
=========  =======================  =====================  =====================

The port budgets of section 5 count from the mean arrival at the
registers on each port's path, so a chip tree that delivers the clock to
both blocks' ports at the same time keeps both blocks' budgets.
Release 1.0 had a latency of 2.55 ns at slow (sign-off's figure), so a
chip tree balanced for it must be balanced again.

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

Decap cells between VDD and VSS, 1.2 nF in all (typical estimate), stand
beside the block's clock buffers and clock gates. They are sized to the
clock network's own charge a cycle, so the chip's grid and decoupling must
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
Both were run on runs 18, 19, 20 and 25, the base and its ECO revision,
and the early timing views of section 5.2 were first written from run
25's databases.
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

The LEF blocks Metal1 to Metal5 over the whole outline, which covers the
keep-out and the database's routing obstructions on Metal1 to Metal3.
TopMetal2 is free. Two things that ``write_abstract_lef`` leaves wrong are
mended. It blocks TopMetal1 over the supply straps, where the chip's
TopMetal2 grid lands, so TopMetal1 is blocked only between and beyond
them. Its pins carry no antenna areas, so each signal pin is given the
gate or diffusion area of the cells on its net, from the kit's cell LEF.
The metal area of the block's own wire on each port net is not given.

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
latency, 2.01 to 2.64 ns for ``clk_core`` at the slow corner (run 17,
base), in nominal clock-tree-path arcs.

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
clock port, through ``sg13g2_buf_2`` and into 20 fF), against sign-off's figure,
for run 25's base in ns. The ECO revision's agree within 1 ps.

======  ===============  ==============  ==============  ==============  ==============
Corner  Port             Earliest, view  Earliest,       Latest, view    Latest,
                                         sign-off                        sign-off
======  ===============  ==============  ==============  ==============  ==============
slow    ``cmd_tready``            2.892           3.023           3.988           4.133
slow    ``scan_out[0]``           3.689           3.807           4.260           4.390
slow    ``scan_out[4]``           3.490           3.609           4.007           4.140
typ     ``cmd_tready``            1.773           1.823           2.453           2.509
typ     ``scan_out[0]``           2.262           2.325           2.630           2.697
typ     ``scan_out[4]``           2.122           2.184           2.459           2.529
fast    ``cmd_tready``            1.163           1.171           1.610           1.619
fast    ``scan_out[0]``           1.498           1.533           1.712           1.749
fast    ``scan_out[4]``           1.377           1.407           1.577           1.612
======  ===============  ==============  ==============  ==============  ==============

Every output figure of the views lies 0.003 to 0.147 ns before
sign-off's, most at the slow corner, which is the slope of the clock that
the views take as a sharp edge (section 5.4). The views written before,
with the latest clock-to-output alone and no derates, gave the earliest
change of ``cmd_tready`` at the slow corner as 3.504 ns under the chip's
derates, 0.48 ns after sign-off's, and the late view read alone gives
3.833 ns, 0.81 ns after it (run 25's base).

The shift mode is left out, and the scan ports are timed in shift with
the netlist, the SPEF and ``whitchurch_fdc_shift.sdc``.

5.3 Constraints
---------------

Each mode's SDC is the project's, read on the final database with all
three corners and their wires loaded and written back by ``write_sdc``. It
sources nothing, and every budget is a plain number. Each port delay
counts from the register clock pin that lies nearest the clock's mean
arrival at all three corners together, which for run 17's base is
``u_lane2/u_farrow/mu_stage[3][4]`` for ``clk_core`` and
``u_lane_regs3/gen_word[2].value[31]`` for ``clk_cfg``. Sign-off picks the
nearest at each corner alone, and its port arrivals differ from these by
1.5 ps at most (run 17, base).

5.4 Read-back
-------------

``make handoff-check`` (``make handoff-check-eco`` for the ECO revision)
reads the views back and fails on an error or on a difference over its
tolerance. Each mode's SDC is read in plain ``sta`` with the hand-off
netlist and SPEF and must give, without a warning, the same worst slacks
and the same port arrivals and required times as the project's SDC on the
final database. For run 17's base both give sign-off's worst functional
slacks, 0.189 ns of setup and 0.034 ns of hold. Each corner's late and
early timing views and the LEF are then read in a fresh OpenROAD session
under ``tests/cases/handoff_top.v``, whose ports are the block's, with
``tests/cases/handoff_top.sdc``. The top applies sign-off's derates to its
own cells and none to the block, as section 5.2 asks of the chip. The LEF
is checked against the floorplan of the specification (section 9), and
each port's figures through the views are compared with those of
sign-off's port report, into ``readback.txt``.

Each figure counts from the clock's edge at the top's clock port. Setup is
the latest input arrival that the block captures and hold the earliest
input change that it tolerates. The output figures are the latest output
change, through the late view, and the earliest, through the early view.
The table below gives, for each corner and figure, the port nearest its
tolerance for run 25's base, in ns.

======  ==========  =====================  ======  ========  ==========  =========
Corner  Figure      Port                   View    Sign-off  Difference  Tolerance
======  ==========  =====================  ======  ========  ==========  =========
slow    setup       ``scan_in[7]``         -1.040    -1.029       0.011      0.458
slow    hold        ``cmd_tdata[31]``       0.679     0.772       0.093      0.440
slow    output_max  ``rsp_tdata[6]``        3.395     3.542       0.147      0.200
slow    output_min  ``rsp_tdata[4]``        3.033     3.166       0.133      0.200
typ     setup       ``scan_in[6]``         -0.281    -0.279       0.002      0.339
typ     hold        ``scan_in[1]``          0.719     0.828       0.110      0.389
typ     output_max  ``scan_out[3]``         2.353     2.424       0.071      0.200
typ     output_min  ``scan_out[3]``         2.052     2.117       0.065      0.200
fast    setup       ``scan_in[6]``         -0.207    -0.190       0.017      0.290
fast    hold        ``scan_in[1]``          0.476     0.557       0.081      0.324
fast    output_max  ``scan_out[3]``         1.538     1.577       0.039      0.200
fast    output_min  ``scan_out[3]``         1.359     1.395       0.036      0.200
======  ==========  =====================  ======  ========  ==========  =========

The difference is sign-off's figure less the view's. The views take the
clock pins with a sharp edge, while sign-off drives them through
``sg13g2_buf_2``, whose slope adds up to 0.16 ns of latency at the slow
corner (run 17, base). The latest and the earliest output change must
therefore each agree within 0.20 ns either way. An input's path through
the block is at most its clock's latency L plus its figure, and an input
may be looser in the view by 0.20 ns plus 5% of twice L and its figure, a
margin kept from the views that had no derates. Sign-off's report keeps
only the worst path into each endpoint, so an input's figure there can
come from a shorter path than the port's worst, and an input may be
stricter in the view by any amount. For run 25's base, 31 or 32 setup
figures at each corner are stricter in the view, those of the command
data by up to 4.0 ns at the slow corner.

The views of run 18's base and of its ECO revision, each against its own
sign-off, both read back within these tolerances at every corner, and so
did those of run 19 and of run 20, the release build (nearest, in both
revisions, ``rsp_tdata[6]`` at the slow corner, 0.170 ns against
0.200 ns). Until run 25 the views had no derates and no early view, and
the earliest output change was listed and not judged. It came up to
0.48 ns before the view's for ``cmd_tready`` at the slow corner (0.43 ns
in run 18). Run 25's views with derates and early views read back within
the tolerances above at every corner in both revisions, the earliest
output change included. The input figures moved toward sign-off's: at
the slow corner the setup figure nearest its tolerance differs by
0.011 ns, where the views without derates differed by 0.257 ns, and the
hold figure by 0.093 ns, where they differed by 0.234 ns.

The check is seen to fail on a bad input at the end of each run: the
slow corner's early view with the clock-to-output of ``cmd_tready``
moved 0.5 ns later, near its late view, fails on that port's earliest
change by -0.369 ns against 0.200 ns (run 25, both revisions).

Some figures were not compared. About a third of the inputs start no
endpoint's worst path in sign-off's report and so have no sign-off figure
(34 setup and 32 hold figures for run 17's base, among them
``s2_axis_tdata``, ``s3_axis_tdata``, ``cmd_tlast`` and ``rsp_tready``).
The resets, which only a ``set_max_delay`` bound constrains, have a setup
arc in the views but no port delay, and ``scan_en`` and ``scan_mode``,
which case analysis holds, have no arcs. Neither was compared, nor were
the clock pins' latency arcs, the load slope of the clock-to-output
tables beyond the top's 20 fF, the pin capacitances or the shift mode. The
GDS is a copy of the final one and was not read back, and the netlist and
SPEF were read only by the SDC's check.
