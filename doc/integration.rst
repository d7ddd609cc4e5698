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

4 Revisions
===========

The block is to be delivered in two revisions built from one frozen routed
database. They share the outline, the pins, the macro placement, the power
grid and the clock tree, so either drops into the same place on the chip.
The base revision is signed off; the ECO revision is not yet built, and
``make handoff-eco`` fails until it is.

=========  ==========  ===========================  =========================
Revision   clk_core    Sample input / output delay  Views
=========  ==========  ===========================  =========================
base       133.3 MHz   3.0 ns / 3.75 ns             ``make handoff``
eco        137.9 MHz   2.9 ns / 3.625 ns            ``make handoff-eco``
=========  ==========  ===========================  =========================

Each folder holds the GDS, the LEF, Liberty and SPEF for the slow, typical
and fast corners, the netlist and the resolved functional SDC of its
revision. The ECO revision differs from the base only in the cells that
its timing round resized, added or removed, and in the wires of the nets
that those cells touch.
