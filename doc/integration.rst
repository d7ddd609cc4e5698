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

The block contains no metal or active fill. On run 19's GDS the kit's
density rules read the global densities in the table below, so the chip's
fill step must fill the block's area outside the keep-out. The block's
timing views include no fill capacitance. With fill taken as grounded, the
platform's fill added 4.1% to the net capacitance of release 1.1 (run 24)
and cost 0.055 ns of setup at the slow corner in the faster revision
(0.086 ns in run 22's base), while hold did not get worse. Setup is used
up when fill adds about 7.5% to the net capacitance in the faster revision
at 7.25 ns and 10.5% in the base at 7.5 ns, so the chip's fill must add no
more than 7% to the block's net capacitance. That fill did not reach the
minimum density on Metal1 to Metal5, so the chip's fill will add more, and
its capacitance must be checked against this limit.

=========  ===========  =========
Layer      Density (%)  Minimum
=========  ===========  =========
Activ      30.0         35
GatPoly    17.9         15
Metal1     25.7         35
Metal2     12.8         35
Metal3     17.5         35
Metal4     11.4         35
Metal5     11.4         35
TopMetal1  13.5         25
=========  ===========  =========

2 Clocks and resets
===================

``clk_core`` runs at 133.3 MHz (137.9 MHz in the faster revision) and
``clk_cfg`` at 50 MHz, asynchronous to it. In scan shift both run at 25 MHz
from their own pins. Each reset is active low, may change at any time, and
must be held for at least 160 ns with its clock running. The block samples
assertion and release on its own clock edges, so its output ports change
only on rising edges of their own clock, also when a reset falls: the ports
close two edges and the logic clears three edges after the fall. Samples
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
Both were run on runs 18, 19 and 20, the base and its ECO revision. Each folder holds
the files listed in the table below.

=================================  ===============  ===============================================
File                               Corner or mode   Written by
=================================  ===============  ===============================================
``whitchurch_fdc.gds``             --               copy of the final GDS
``whitchurch_fdc.lef``             --               ``write_abstract_lef``, mended (5.1)
``whitchurch_fdc.v``               --               ``write_verilog``, fill and decap cells left out
``whitchurch_fdc_CORNER.lib``      slow, typ, fast  ``write_timing_model``, a session each (5.2)
``whitchurch_fdc_CORNER.spef``     slow, typ, fast  ``flow/hooks/extract_corners.tcl``
``whitchurch_fdc_MODE.sdc``        func, shift      ``write_sdc`` of the project's SDC (5.3)
=================================  ===============  ===============================================

The corners are sign-off's. Slow is 1.08 V at 125 C with 1.12 times the
nominal wire capacitance, typical 1.20 V at 25 C, and fast 1.32 V at -40 C
(the SRAM's view at -55 C) with 0.88 times the capacitance. The wires are
extracted once with the kit's rules, in a session of their own.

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

Each Liberty is written from the functional constraints with propagated
clocks, in a session that holds its corner alone, so that no corner takes
another's clock-to-output delays. The constraints are read without their
driving cell, which the tool would otherwise count into every arc, so each
clock pin is taken with a sharp edge. The clock pins carry the tree's
latency, 2.01 to 2.64 ns for ``clk_core`` at the slow corner (run 17,
base).

Three things are not in the views. They carry no on-chip variation, since
``write_timing_model`` sets the derates aside, so their setup and hold
values are nominal and the chip's own derates reach only the
clock-to-output arcs. Each output has one clock-to-output delay per edge,
the latest, and ``cmd_tready`` also changes earlier than that, by 0.46 ns
at the slow corner, 0.30 ns at the typical and 0.20 ns at the fast (run
20, both revisions), which the chip's hold check on it must allow for. The shift mode is left out, and the scan ports are timed in
shift with the netlist, the SPEF and ``whitchurch_fdc_shift.sdc``.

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
slacks, 0.189 ns of setup and 0.034 ns of hold. Each timing view and the LEF are then read in
a fresh OpenROAD session under ``tests/cases/handoff_top.v``, whose ports
are the block's, with ``tests/cases/handoff_top.sdc``. The LEF is checked
against the floorplan of the specification (section 9), and each port's
figures through the view are compared with those of sign-off's port
report, into ``readback.txt``.

Each figure counts from the clock's edge at the top's clock port. Setup is
the latest input arrival that the block captures, hold the earliest input
change that it tolerates, and the output figures are the latest and
earliest output change. The table below gives, for each corner and
figure, the port nearest its tolerance for run 17's base, in ns.

======  ==========  =====================  ======  ========  ==========  =========
Corner  Figure      Port                   View    Sign-off  Difference  Tolerance
======  ==========  =====================  ======  ========  ==========  =========
slow    setup       ``scan_in[6]``         -0.406    -0.287       0.119      0.429
slow    hold        ``cmd_tvalid``          0.957     1.218       0.261      0.457
slow    output_max  ``rsp_tdata[13]``       3.069     3.228       0.158      0.200
slow    output_min  ``cmd_tready``          3.787     3.285      -0.502         --
typ     setup       ``scan_in[6]``         -0.342    -0.238       0.104      0.349
typ     hold        ``s2_axis_tdata[10]``   0.659     0.834       0.175      0.399
typ     output_max  ``scan_out[1]``         2.304     2.375       0.071      0.200
typ     output_min  ``cmd_tready``          2.313     2.002      -0.310         --
fast    setup       ``cmd_tdata[29]``       1.044     1.172       0.128      0.340
fast    hold        ``s2_axis_tdata[10]``   0.485     0.593       0.107      0.338
fast    output_max  ``scan_out[4]``         1.655     1.693       0.038      0.200
fast    output_min  ``cmd_tready``          1.510     1.308      -0.202         --
======  ==========  =====================  ======  ========  ==========  =========

The difference is sign-off's figure less the view's. It has two known
causes. The views have no derates, and they take the clock pins with a
sharp edge, while sign-off drives them through ``sg13g2_buf_2``, whose
slope adds up to 0.16 ns of latency at the slow corner (run 17, base). The
latest output change must therefore agree within 0.20 ns either way. An
input's path through the block is at most its clock's latency L plus its
figure, so an input may be looser in the view by 0.20 ns plus 5% of twice
L and its figure. Sign-off's report keeps only the worst path into each
endpoint, so an input's figure there can come from a shorter path than
the port's worst, and an input may be stricter in the view by any amount.
For run 17's base, 31 or 32 setup figures at each corner are stricter in
the view, those of the command data by up to 3.2 ns at the slow corner. The
earliest output change is listed and not judged.

The views of run 18's base and of its ECO revision, each against its own
sign-off, both read back within these tolerances at every corner, and so
did those of run 19 and of run 20, the release build (nearest, in both
revisions, ``rsp_tdata[6]`` at the slow corner, 0.170 ns against
0.200 ns). Run 18's figure nearest its tolerance was the latest output
change of ``rsp_tdata[0]`` at the slow corner, 0.168 ns against 0.200 ns, and the
earliest change of ``cmd_tready`` came 0.43 ns before its view's at the
slow corner.

Some figures were not compared. About a third of the inputs start no
endpoint's worst path in sign-off's report and so have no sign-off figure
(34 setup and 32 hold figures for run 17's base, among them
``s2_axis_tdata``, ``s3_axis_tdata``, ``cmd_tlast`` and ``rsp_tready``).
The resets, which only a ``set_max_delay`` bound constrains, have a setup
arc in the views but no port delay, and ``scan_en`` and ``scan_mode``,
which case analysis holds, have no arcs. Neither was compared, nor were
the clock pins' latency arcs, the pin capacitances or the shift mode. The
GDS is a copy of the final one and was not read back, and the netlist and
SPEF were read only by the SDC's check.
