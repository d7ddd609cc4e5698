==============================================================================
Whitchurch-FDC specification
==============================================================================

.. Function, formats, timing, floorplan and clocking

1 Function
==========

Whitchurch-FDC realigns up to four copies of one carrier, each delayed
differently on its way to the payload, to a fraction of a sample. Each copy
is then rotated in phase, scaled by a real gain and added to the others. One
sample enters on every input and one sample leaves the output in every core
clock cycle, so throughput equals the core clock rate: 133.3 MS/s at the base
clock and 137.9 MS/s after the timing ECO. The chip holds two instances, one
per polarization.

For output sample n the block computes

    y(n) = sum over enabled lanes k of  g_k(n) * exp(j * phi_k(n)) * x_k(n - d_k(n))

where x_k between samples is given by a cubic Lagrange interpolator in Farrow
form, d_k is the lane's delay in samples and n is the sample count. Ports,
packets, registers and the update and reset rules are given in the interface
document. This document gives the arithmetic to the bit, the pipeline, and the
floorplan and clocking.

The parameter ``FRAC_BITS`` (written F below) is the resolution of the
fractional delay. It is 6 in this design (section 7).

2 Block diagram
===============

Each input feeds one lane (``fdc_lane``). The units of a lane are listed
below in data-flow order.

=====================  ==================================================================
Module                 Function
=====================  ==================================================================
``fdc_write_packer``   packs four samples into a 64-bit word and writes it in its slot
``fdc_skew_ram``       one 256x64 single-port macro with its read-data register
``fdc_delay_acc``      delay, rate and rate-change accumulators
``fdc_read_sched``     bank and word choice, word fetch and tap select
``fdc_farrow``         cubic Lagrange coefficients and Horner evaluation
``fdc_rotator``        phase accumulator, sine table, gain and complex multiply
``fdc_lane_regs``      shadow registers of one lane, config domain
=====================  ==================================================================

The lanes meet in ``fdc_combiner``. ``fdc_timebase`` holds the sample
counter, the apply strobe and the core status. ``fdc_cmd_port`` parses
commands, writes the shadow registers and returns responses. Clock gates,
synchronizers and reset synchronizers are wrapped by ``fdc_clock_gate``,
``fdc_sync`` and ``fdc_reset_sync``.

3 Skew buffer
=============

Each lane writes two macros of 256 words of 64 bits, one for even words and
one for odd words. Sample s is stored in word w = floor(s / 4), in bits
16 * (s mod 4) + 15 down to 16 * (s mod 4), and word w goes to bank w mod 2 at
address floor(w / 2) mod 256. The buffer holds 2,048 samples, which is 15.4 us
at 133.3 MHz and 14.9 us at 137.9 MHz.

A word is written in the cycle after its fourth sample is captured, so bank 0
is written in the cycles whose sample count is 4 modulo 8 and bank 1 in those
whose count is 0 modulo 8. A bank cannot be read in its write slot. A sample
is readable by a read issued at least one cycle after its word's write.

The macros have no reset. A read of sample s returns zero when s was not
written since the last core reset. This is decided by a count of samples
written since the reset, which saturates at 2,048, and never by the sample
counter, which wraps. The packer and the banks keep running while a lane is
disabled, so its history is always current.

4 Arithmetic
============

4.1 Delay accumulator
---------------------

Each lane advances three values on every sample. In the formulas below,
``>>`` is an arithmetic shift to the right and clamp(v, lo, hi) limits v to
the range lo to hi.

==============  =========================================  ========================================
Value           Format                                     Next value
==============  =========================================  ========================================
delay d         unsigned 64 bits, 11 integer and 53        d(n+1) = clamp(d(n) + (r(n) >> 11),
                fraction bits, in samples                  DMIN, DMAX)
rate r          signed 64 bits, LSB 2^-64 sample per       r(n+1) = clamp(r(n) + c, -RMAX, RMAX)
                sample
rate change c   signed 32 bits, LSB 2^-64 sample per       held
                sample squared
==============  =========================================  ========================================

The limits are DMIN = 16 * 2^53 (16.0 samples), DMAX = 2032 * 2^53 (2,032.0
samples) and RMAX = 2^58 - 1 (just under 2^-6 sample per sample). The sums
are formed at full width before the clamp, so nothing wraps. A clamp that
produces d(n) sets the lane's delay flag, and one that produces r(n) its
rate flag, when the lane is enabled for sample n. A value loaded by an update for N is clamped
in the same way, and flagged when the newly loaded enable is set. A core
reset sets d to 16.0 and r and c to zero.

4.2 Taps and fractional delay
-----------------------------

For output sample n the delay is rounded by adding half an LSB of the
fractional delay:

    e = d(n) + 2^(53 - F - 1),   D = floor(e / 2^53),   mu = floor(e / 2^(53 - F)) mod 2^F

The four taps are x(n - D + 1), x(n - D), x(n - D - 1) and x(n - D - 2), named
p, q, u and v, and mu / 2^F is the fraction by which the result lies beyond
x(n - D) towards x(n - D - 1). Rounding before the split keeps a fraction
close to 1 from wrapping mu to zero without moving the taps. Taps of samples
before sample 0 are zero.

4.3 Farrow interpolator, rotator and lane term
----------------------------------------------

I and Q are processed alike. The four Lagrange coefficients, scaled by 6 so
that they are integers, are

    a3 = -p + 3q - 3u + v
    a2 = 3p - 6q + 3u
    a1 = -2p - 3q + 6u - v
    a0 = 6q

and the interpolated value h, which is 6 times the sample value, is formed by
Horner's rule with rounding after each product:

    h3 = a3
    h2 = a2 + ((h3 * mu + 2^(F-1)) >> F)
    h1 = a1 + ((h2 * mu + 2^(F-1)) >> F)
    h  = a0 + ((h1 * mu + 2^(F-1)) >> F)

Over all inputs, a3 to h1 lie within +-1,722 and h within +-959, so 13-bit
signed registers suffice. The factor 1/6 is folded into the gain.

The phase accumulator holds phi(n), 32 bits, with phi(n+1) = phi(n) + f mod
2^32, where f is the frequency word. The top 10 bits P = phi(n) >> 22 address
a quarter-wave table of 256 entries

    W[i] = floor(2047 * sin(2 * pi * (i + 0.5) / 1024) + 0.5),   i = 0 to 255

from which, with quadrant Z = P >> 8 and index i = P mod 256,

    sine(P) = W[i] for Z = 0, W[255 - i] for Z = 1, -W[i] for Z = 2, -W[255 - i] for Z = 3
    cosine(P) = sine((P + 256) mod 1024)

The 12-bit unsigned gain g scales both into the rotation coefficient

    cr = (g * cosine(P) + 2^10) >> 11,   ci = (g * sine(P) + 2^10) >> 11

and the lane term is

    T_I = (h_I * cr - h_Q * ci) >> 7,   T_Q = (h_I * ci + h_Q * cr) >> 7

Each term fits 17 bits signed. A lane term of a disabled lane is not summed.
The output rule is in section 2.2 of the interface document. A gain of
2^11 / 6, about 341, passes a lane at unity amplitude. The table's half-step
offset makes phase 0 a rotation by 0.18 degrees (sine(0) = 6), so from a gain
of 171 upwards ci is not zero at phase 0.

4.4 Phase, gain and enable
--------------------------

A core reset sets phi, f, g and the enable to zero. Once a disabled lane's
clock gate has closed, its accumulators hold. Every update that enables a
lane reloads them, so the held values are never seen at the ports. An update that selects a lane loads d, r, c, phi, f, g and the enable
for sample N together (interface document, section 5).

5 Pipeline and latency
======================

The output latency is fixed: y(n) leaves on the edge 7 cycles after the edge
that samples x(n). The delay d(n) is ready in the cycle of count n - 11, so
each word can be fetched in a free slot of its bank before it is needed. The
read-to-output part, counted from the clock edge at which a macro captures a
read address, is 17 cycles, within the limit of 18, as the table below shows.

==================================================  ======
Stage                                               Cycles
==================================================  ======
Macro access, read data registered at the macro     1
Word held until its window is used (worst case)     2
Tap select                                          1
Farrow coefficients                                 1
Three Horner steps, two cycles each                 6
Complex multiply by the rotation coefficient        2
Transport to the combiner                           1
Adder tree and output register                      3
Total                                               17
==================================================  ======

At the minimum delay of 16 the newest tap is x(n - 15). When that sample
opens its word, the word is written in the cycle of count n - 11 and the read
is issued in the cycle of count n - 10, or n - 9 when the bank is in its write
slot. The apply strobe leaves the timebase A = 14 cycles before the count N
and travels down each selected lane beside the data, so each register group
loads as the first sample of the new setting passes it.

6 Resets
========

The behaviour of each reset alone is given in the interface document,
section 6. Each reset input is sampled by a three-flop synchronizer on its
own clock (``fdc_reset_sync``), so that both assertion and release take
effect on a clock edge. Counting the domain's rising edges after the input
changes, ``cmd_tready`` closes at edge 2 and the logic and the output ports
enter reset at edge 3, and on release the logic and the ports come out of reset together at edge 3.
The order keeps every output port register changing only on an edge of its
own clock, and no port takes a transfer into logic that is clearing or not
yet released. ``scan_mode`` bypasses the synchronizers. Each reset must be
held low for at least 160 ns, the longest of the needs listed below.

==============================================================  ==============  ========
Need                                                            Cycles          Time
==============================================================  ==============  ========
Core: enter reset through the synchronizer, then flush the      3 + 9 core      90.0 ns
Farrow and rotator stages, which have no reset, with the
lane's gate held open in reset
Config side sees the core reset through both synchronizers      3 core +        82.5 ns
and aborts a pending update                                     3 config
Core sees a config reset withdraw the arm request               3 config +      82.5 ns
                                                                3 core
Config: parser, response and arm request enter reset at the     3 config        60.0 ns
third edge
Margin for the slower of the two clocks at either core rate     8 config        160 ns
==============================================================  ==============  ========

Times are at the base's 7.5 ns core period and are shorter at 7.25 ns. A
reset of both domains together is the union of the two. After the release
of ``rst_core_n`` the first sample is captured at edge 4 (interface
document, section 2.1), and after the release of ``rst_cfg_n`` the first
command word can be accepted at edge 4 of ``clk_cfg``.

7 Size
======

``FRAC_BITS`` is 6, the value within 6 to 10 that comes nearest to the
planned 32,000 cells. No value reaches it, because the six multipliers of
each rotator and the Horner steps of each Farrow are well above the unit
estimates of the plan, so the planned size is corrected here to the measured
count. The first synthesis gave 73,500 logic cells, without ABC's buffers,
ties and macros, and 7,598 flops (run record R01). The frozen netlist (run
13), with ABC's speed script, the rebalanced rotator and the duplicated
Farrow and coefficient registers, has 74,950 logic cells and 8,294 flops.
Each step of FRAC_BITS moves about 580 cells per lane.

8 Clocks and timing
===================

The clocks and port budgets are the specification's limits.

=========  ======  =============================  ======================  ==============
Clock      Mode    Period                         Setup uncertainty       Hold uncertainty
=========  ======  =============================  ======================  ==============
clk_core   func    7.5 ns (7.25 ns after ECO)     0.225 ns                0.05 ns
clk_cfg    func    20 ns                          0.6 ns                  0.05 ns
both       shift   40 ns                          1.2 ns                  0.05 ns
=========  ======  =============================  ======================  ==============

Both corners (slow 1.08 V 125 C with maximum RC, fast 1.32 V -40 C with
minimum RC) carry derates of 5% early and late on cells and nets. Sample
inputs get 40% of the core period as input delay and the output 50% as
output delay, and the command and response streams 11 ns each way against
``clk_cfg``. Port delays count from the mean clock arrival at the registers.
Every path between the two clocks, and from each reset port, is bounded at
7.25 ns with ``set_max_delay -ignore_clock_latency`` and has no hold check.
The design is built for the ECO clock. The repair stage after routing aims
for 0.3 ns of setup margin at 7.5 ns, so that few paths fail at 7.25 ns.
The base of runs 19 and 20 (one database, built twice) closed with
0.373 ns at 7.5 ns and reads +0.123 ns at 7.25 ns on the same database
(run 18's closed with 0.297 ns and read +0.047 ns, run 17's with 0.189 ns
and -0.061 ns). With the clock tree of section 9.5 the base of run 22
closed with 0.317 ns and reads +0.067 ns at 7.25 ns, and that of run 24
(release 1.1) with 0.310 ns and +0.060 ns.

9 Floorplan
===========

9.1 Outline
-----------

Starting utilization is the synthesized cell area after scan replacement
plus the macro area, over the core area less the part of the keep-out inside
the core, and it is 52%. The die is 3:2 with its long edges north and south
and a margin of 30 um all round, and the keep-out is a square at the die's
north-east corner, one fifth of the die's short edge on a side. The outline
hook solves these for the die height from the netlist each time, counting
the cells that the floorplan keeps: ABC's buffers removed, one tie cell for
each tied pin and every flop as its scan twin. From the netlist of run 13
(cell area 1,282,623 um2 with scan, macros 745,444 um2) it gave a die of
2,523.36 x 1,682.10 um. The frozen outline, solved from the netlist at RTL
freeze, is a die of 2,525.76 x 1,685.88 um (4,258,128 um2), a core of
2,465.76 x 1,625.88 um and a keep-out of 337.18 um.

9.2 Macros and bands
--------------------

The eight macros stand in four rows flush with the core's west edge. Each row
holds one lane's even bank west of a 40 um channel and its odd bank east of
it, which spans 1,608.96 um. Row A (lane 0, MX, pins north) is flush with the
core's south edge and row D (lane 3, R0, pins south) with its north edge. Rows
B (lane 1, R0, pins south) and C (lane 2, MX, pins north) stand back to back
at mid height with a 7.56 um blocked slot between them. Band 1, between rows
A and B, holds lanes 0 and 1, and band 2, between rows C and D, holds lanes 2
and 3. The channels carry only repair buffers (soft blockage). The rows are cut with a halo of
one row height above and below every SRAM, so that no cell row's n-well
comes within the deck's 1.8 um of an SRAM's (NW.b1).

Each lane's packer, accumulator, scheduler and read registers are guided
into a region 165 um deep along its own macros' pin edge, which keeps the
accumulator-to-address loop within the row. The regions bind global
placement only and are lifted before legalization, so that clock and repair
buffers inside them do not push cells out. Each SRAM's 64 read data
registers, with their hold multiplexers, are placed under their own data-out
pins just beyond the halo, so that only a short wire follows the SRAM's
clock-to-output delay (5.5 ns at the slow corner). The Farrow and rotator stages
are placed freely between the lane's region and the combiner, and the east
column, about 845 um wide, holds the combiner, the command port and the
clock roots. The keep-out covers the column's north end.

9.3 Pins
--------

Sample inputs are on the west edge at the height of their own lane's band,
the output is on the east edge midway along the column's free part, and the
config streams, clocks, resets and scan ports are on the south edge under the
column. Signals are routed on Metal2 to Metal5.

9.4 Power grid
--------------

Metal1 rails follow the rows. TopMetal1 straps, 3.6 um wide in VDD and VSS
pairs every 50.4 um, run north to south over the whole core and are the
block's supply pins. Metal5 straps, 3 um wide every 20 um, run east to west
over every macro row and join the macros' Metal4 supply pins, with VDDARRAY
joined to VDD. The rails reach the TopMetal1 straps through stacked vias. No
row, and so no rail or via below Metal4, enters the keep-out, and nothing is
drawn on TopMetal2.

Static IR drop is computed with the chip's TopMetal2 grid taken as straps
running east to west, VDD and VSS alternating every 50.4 um, so that each
net has a strap every 100.8 um. Every crossing of such a strap with a
TopMetal1 strap of the same net is a feed point (784 for each of VDD and VSS
on the present outline), written into the sign-off settings by
``scripts/feed_points.tcl``.

Decap cells give the clock network local charge. The clock network draws
22.2 mW at 133.3 MHz on the routed base of run 24 (typical corner), which
is 0.14 nC a cycle at 1.2 V. Held to a droop of 10% (0.12 V) by decap
cells alone, without the grid or the idle logic, that charge needs
1.2 nF. The registers' own clock-pin charge, about 0.125 nC a cycle more
by Liberty, is left to the grid and the idle logic. The kit's cells give the following capacitance between VDD and
VSS at the typical corner (``make decap-cap``, ngspice on the kit's cell
netlists).

==================  ===========  ===========  ================
Cell                Size (um)    Capacitance  Leakage at 1.2 V
==================  ===========  ===========  ================
``sg13g2_decap_4``  1.92 x 3.78  17.9 fF      0.33 nA
``sg13g2_decap_8``  3.36 x 3.78  35.5 fF      0.67 nA
==================  ===========  ===========  ================

The cells are placed after global routing and before detailed routing
(``flow/hooks/decap.tcl``). Every gap is offered to them, and those nearest
a clock buffer or clock gate are kept until they hold 1.2 nF. Each 40 um
tile whose estimated droop at a clock edge is then still over 10% takes
further cells in its own gaps, and where those run out, in its eight
neighbours until the 3 x 3 tiles around it meet 10%. The estimate divides
the tile's clock charge in one cycle (clock wires and pins, the clock
cells' and the registers' clock-pin internal energy by typical Liberty)
by its decap capacitance plus half the capacitance of its idle nets, and
``make droop`` gives the same figure on a routed database. No 10 um
square gives more than 60% of its free sites to decap cells, so the repair
after routing and the ECO rounds keep room in every neighbourhood. The
kept cells are fixed, and the later stages remove and refill only the plain
fill. The router therefore sees the decap cells' Metal1 supply fingers,
which come to 0.13 um of the cell edge. Decap cells put into the gaps of a
routed layout broke M1.b (0.18 um) against the router's Metal1 pads.

9.5 Clock tree
--------------

The ``clk_core`` tree is built from the south edge up the east column and
into each band. Each lane's two clock gates (accumulator and path) and the
timebase's gates are fed from the root, and their gated nets get trees of
their own. The ``clk_cfg`` tree reaches the command port and each lane's
shadow registers through their word gates. The clock network is a third of
the block's power (release 1.0: 49.7 of 141.6 mW on the workload), so the
tree is sized for its loads rather than for the strongest buffer.

The tree builder takes the settings below. Every setting is given to it
explicitly, since its default picks ``sg13g2_buf_16`` for every node.

========================  ===================  =============================================
Setting                   Value                Reason
========================  ===================  =============================================
Leaf buffer               ``sg13g2_buf_4``     Drives at most 8 clock pins (25 fF) and up to
                                               50 um of wire, about 40 fF in all
Tree and root buffers     ``sg13g2_buf_8``     Drives 200 um of wire and up to 8 leaf
                                               inputs (4 fF each)
Buffers offered           buf_4, buf_8         ``sg13g2_buf_16`` is never needed
Cluster size, diameter    8 sinks, 50 um       Liberty's fanout limit of 8 holds for clocks
Buffer distance           200 um               One repeater per 200 um of trunk
Dummy loads               none                 Each burns a buffer's clock power
========================  ===================  =============================================

A leaf's load is at most 8 clock pins of 3.2 fF and its wire. The slew
budget at the register clock pins is sign-off's 150 ps at the typical
corner; every other pin of the tree is held to its Liberty limit (2.5 ns
for the buffers at the slow corner, 0.595 ns for an SRAM clock pin). A
``buf_4`` leaf gives about 96 ps at typical and 140 ps at slow on the placed
tree (estimated wires), a ``buf_2`` would pass 150 ps at typical on the
larger clusters, and a ``buf_16`` leaf presents 18.5 fF to its parent where
a ``buf_4`` presents 4 fF, which is what made every upper level a
``buf_16`` as well. The gated nets of ``clk_cfg`` (32 registers each over
about 300 um) are built without clusters, so their ``buf_8`` nodes drive
registers directly. A node that drives more than 8 loads, leaf or not, is
split after the tree is built. The builder still inserts delay buffers
(about 45, on ``clk_cfg``) that balance the ungated config registers
against the gated shadow registers.

The SRAM clock pins are taken off the clock net before the tree is built
and each is joined afterwards to the nearest leaf of the ungated register
tree that has a free load (a leaf over 100 um away drives a ``buf_4`` of its
own at the pin). The tree builder would otherwise give the SRAMs a tree of
their own, balanced by delay buffers against the latest register branch,
which clocked them 0.85 ns after the registers around them in run 11. No
useful skew is applied. With the SRAM clocked with its neighbours and the
read registers at its pins, the read path (5.5 ns from clock to data out at
the slow corner) kept 0.97 ns of slack and the address and control inputs
3.2 ns before repair in run 13, so neither side needs time from the other.
A tree node that ends up driving more than 8 loads is split into siblings
of its own cell.

After the tree the constraints are read again, so that the port budgets
count from the registers' mean clock arrival, and setup and hold are
repaired at the slow and fast corners together, the SRAMs' data inputs
included. The flow leaves ``scan_en`` free from this point so that the
shift paths get hold repair as well.

On the routed base of run 24 (release 1.1) the tree draws 22.2 mW of the
workload's 113.5 mW (release 1.0: 49.7 of 141.6 mW). Its latency at the
slow corner is 2.48 ns and its skew 0.73 ns, against 2.55 and 0.44 ns for
release 1.0. The builder's delay chains ahead of the small gated branches,
its splits into halves of equal cluster counts and registers hung on
bottom nodes give the spread (records R10 and R12). The skew costs
0.063 ns of the base's setup margin (0.310 ns at 7.5 ns), and the chip's
tree must be balanced to the latencies that the integration notes give.

9.6 Density fill
----------------

The block is delivered filled to the kit's density rules inside its
outline, so that the chip's fill step draws nothing over it below
TopMetal2 outside the process monitor's keep-out. The fill is drawn into the top cell of each revision's GDS
(``scripts/fill.py``, ``make fill``) after the final database is written,
and the database itself holds none. The rules and the fill are given in
the table below. Densities are over the die (4,258,128 um2), drawn shapes
and the macros' own layout included, as the kit's density deck reads them
on run 29's base, which run 30 repeated. No 800 um window breaks its limits. The lowest are
30.5% on Activ, in the window that holds the keep-out, and 26.3% on
Metal4.

=========  ==========  ==============  ======  =======  ===============  ============
Layer      Global      800 um window   Drawn   Space    Shapes (um)      Filled,
           min to max  min to max      (%)     (um)                      run 29 (%)
=========  ==========  ==============  ======  =======  ===============  ============
Activ      35 to 55    25 to 65        32.6    1.1      5, 2, 1 squares  37.0
GatPoly    15 min      none            20.3    none     none             20.3
Metal1     35 to 60    25 to 75        30.4    1.0      5, 2, 1 squares  38.0
Metal2     35 to 60    25 to 75        12.7    0.42     squares, bars    38.4
Metal3     35 to 60    25 to 75        17.4    0.42     squares, bars    36.5
Metal4     35 to 60    25 to 75        11.3    1.8      5, 2, 1 squares  37.3
Metal5     35 to 60    25 to 75        11.4    1.8      5, 2, 1 squares  36.7
TopMetal1  25 to 70    none            13.5    5.0      10, 5 squares    41.7
TopMetal2  25 to 70    none            0       none     none             0
=========  ==========  ==============  ======  =======  ===============  ============

The space is the fill's distance from every drawn shape of its layer,
pins included. Fill pieces stand 0.42 um apart on Metal1 to Metal5 and on
Activ, and 3 um apart on TopMetal1, and are between 1 and 5 um wide (10 um
on TopMetal1), as the kit's filler rules ask. Metal2 and Metal3 carry most
of the signal wiring and reach 35% only with the kit's minimum space, so
they also take bars of 5 x 2, 5 x 1 and 2 x 1 um in the narrow gaps between
wires, in both directions. Metal4 and Metal5 reach the minimum with 1.8 um
of space and are kept near it, since their fill would otherwise take them
to 58% and 60%, the global maximum. TopMetal1 is filled between the supply
straps, 5 um clear of them.

Fill adds capacitance to the wires beside, above and below it. The nets
that set the margin are kept clearer (``scripts/fill_keepaway.tcl``): every
clock net, and every net whose driver has under 0.5 ns of setup slack at
the slow corner at 7.25 ns on the unfilled base (about 3,000 nets on run
25). On its own layer the fill stays 1.5 um from such a net, and on the
layers above and below it stays 0.3 um clear of the net's outline, so
that no fill lies over or under it. The ECO revision keeps the base's list
of nets.

Active fill stands only outside the cells, 1.1 um clear of every cell
outline (AFil.c, AFil.d), which leaves the core's 30 um margin and the
gaps around the macros. No fill of any layer is drawn over a macro on
Activ to Metal4, which the SRAM draws itself. The process monitor's
keep-out takes no Activ and no Metal1 to Metal3 fill. Metal4, Metal5 and
TopMetal1 are filled over it as elsewhere. Nothing is drawn on TopMetal2,
which belongs to the chip, so the block cannot meet TM2.c (25% minimum)
on its own. The chip's TopMetal2 grid and fill bring it up, and that rule
stands open in the block's sign-off with this reason.

The free area of each layer is found over the whole die. It is then
filled in 200 um tiles, largest shape first, each shape on an origin of its
own within its piece of free area and on the kit's 5 nm grid, and each tile
half a fill space short of its edges so that pieces of neighbouring tiles
never touch. Each pass's tiles are offset from the previous pass's. Two
pieces in different polygons of the free area, across a blocked strip
narrower than the fill space or across a corner where the polygons meet,
can stand closer than the filler space (MnFil.b, TM1Fil.b), so the smaller
piece of each such pair is taken out, and the script stops if any pair is
left. The
fill of a tile therefore depends only on what is drawn in and near it and
on the earlier passes in the tiles that it overlaps, so the ECO revision's
fill, drawn afresh on its own GDS, differs from the base's only within a
few hundred micrometres of the wires that its rounds changed.

Sign-off extracts its parasitics from the database with OpenRCX, which
reads no fill, so its timing is that of the unfilled layout. The filled
layout is timed by the project (``make fill-timing``): each revision's
database is extracted with its fill drawn in as the wires of one grounded
net, and both modes are timed at the slow, typical and fast corners, one
corner a session. Real fill floats. Grounded fill gives each net the most
capacitance that the fill can add, so the filled setup figures are lower
bounds, and hold is judged both ways, on sign-off's unfilled wires and on
the grounded fill. The ECO rounds time the base on its filled wires, so
that the revision closes with its fill in place (section 12).

10 Test
=======

Every flop is a mux-D scan flop (``sg13g2_sdfrbpq_1``), replaced after the
floorplan and stitched by location after global placement into eight
chains. Chains 0 to 5 hold ``clk_core`` flops and chains 6 and 7 hold
``clk_cfg`` flops, so no chain mixes domains, and the lengths within each
domain differ by one flop (1,180 to 1,181 and 605 to 606 in run 13). No chain ends on a synchronizer's first stage. In ``shift`` both clocks
run at 25 MHz from their own pins, ``scan_mode`` bypasses the reset
synchronizers and forces every clock gate open through its test input. Both resets are held released while the chains
shift.

11 RTL freeze
=============

The RTL is frozen at commit 60571bf. The base layout and every later result
are built from it, and the 137.9 MHz revision changes it only by timing ECO
on the routed base database. A later RTL change needs a reason from a
report, a review row or a failing test, and is recorded in the run records.

The freeze was first made at commit d0e974b (runs 13 to 17). Commit 60571bf
changed the RTL for two reasons. Row DR-17 of the design review showed that
a reset falling between edges changed the output ports asynchronously, so
the reset synchronizer now takes assertion on a clock edge as well
(section 6). Run 17's timing at 7.25 ns showed each bank's single read
capture strobe, buffered out to 64 enables, 61 ps short, so each byte of
the read register now has its own strobe (``fdc_read_byte``). Commit
4d97b1b corrected two comments in ``fdc_reset_sync`` and ``fdc_cmd_port``
on the edge at which the ports open. The synthesized database of run 20 is
byte for byte that of run 18, so the freeze still stands at 60571bf.

12 Timing ECO
=============

The 137.9 MHz revision is the routed base database after ECO rounds
(``flow/hooks/eco_round.tcl``), so that its logic, outline, pins, macros
and clock tree are the base's. A round times the base with ``clk_core`` at
7.25 ns. The setup uncertainty stays at 0.225 ns, the port budgets follow
the period (2.9 ns into the sample inputs, 3.625 ns after the output) and
every other constraint is the base's. The wires are extracted from the
base in a session of their own with the kit's rules, at 1.12 times the
nominal capacitance for the slow corner and 0.88 times for the fast
corner, as sign-off reads them.

A round adds no cell and changes no connection. It sizes up, one cell at a
time by trial, the gates and buffers on paths under a margin of 0.15 ns,
and keeps a size only where it gains at least 5 ps under the margin
without lowering the worst slack, taking hold under 30 ps or adding a slew
or load miss. Where a gate with no larger size drives one distant buffer,
the buffer is moved beside the gate under the same test. A resized cell's
nets keep their extracted wires, and only the nets of a moved buffer are
estimated. A size is tried only where the larger cell fits in the free
span of its row within less than a row's height of shift, so that
legalization leaves it in its row and its wires near where they were
extracted. The edits are then made again under the global router's
incremental mode, the changed cells alone are legalized, the wires of the
nets whose pins changed or moved are destroyed while that mode is open,
and closing it routes those nets alone globally before the detailed
router routes them. The second round starts from
the wires extracted after the first and changes nothing where nothing is
under the margin. Both rounds time the wires with the base's fill drawn in
as grounded metal (section 9.6), so that the margin holds with the fill in
place. For the second round the fill pieces within 1 um of every net that
the first round rerouted are left out. The flow's final report and GDS
steps write the revision into a folder of its own, and the revision's own
fill is then drawn on its GDS. Each round is signed off at the same limits,
with its caps and its equivalence to the frozen netlist: the revision
after both rounds by its own configuration, and the first round alone,
built again into a folder of its own, by
``signoff/whitchurch_fdc_eco_round1.toml``.

The margin covers the change that rerouting brings to nets next to the
edited ones: on run 17 a round with 0.05 ns of margin read +0.082 ns in
its session and -0.051 ns once its routes were extracted. On run 22's
base the first round resized a ``buf_2`` to ``buf_4`` that legalization
then moved three rows, the detailed router also rerouted an untouched
400 um net on the same path of lane 2's rotator (+14 fF), and the round
alone lost 0.169 ns there and missed setup by 0.019 ns. The row-fit rule
above keeps a resized cell in its row (record R12). The resizer's
own ``repair_timing`` is not used on the routed base. It times every net
it touches on global routes (-0.209 ns where the extracted wires read
-0.028 ns), and without the router's incremental mode open its first size
change on a fully routed database stops with a segmentation fault in
``GlobalRouter::addDirtyNet`` (run record R08).

The base of runs 19 and 20 reads +0.123 ns of setup at 7.25 ns on its
extracted wires, and its ECO revision resized three cells and passed
sign-off with +0.150 ns of setup at 7.25 ns and +0.031 ns of hold (run
records R08 and R09). On the smaller clock tree of run 22 the base
reads +0.067 ns, and two rounds resized nine cells and moved two buffers
for +0.201 ns (record R10). Release 1.1's base (run 24) reads +0.060 ns,
and its rounds resized seven cells and moved five for +0.157 ns (record
R12). The rounds never size or move a cell that
drives a clock net, since the tree is frozen and its ``buf_4`` and
``buf_8`` cells lie on every path's clock side. The specification's caps
are given in the table below with the use that the revisions of runs 20
(release 1.0) and 24 (release 1.1) made of them.

==============================================  ========  ===========  ===========
Cap                                             Limit     Run 20       Run 24
==============================================  ========  ===========  ===========
Instances added, removed, resized or moved      4%        0.00%        0.01%
Standard-cell area added                        2%        0.00%        0.00%
==============================================  ========  ===========  ===========

Instances are counted over the base's cells without the macros and the
physical-only cells (fill and decap), and area over the same cells.
``scripts/check_eco_caps.py`` compares the two databases; it fails on the
placed database against the routed base, whose tree and repairs exceed
both caps. The revision's sign-off configuration
(``signoff/whitchurch_fdc_eco.toml``) holds its ports, logic, clock tree,
pins and outline to the base database and proves its netlist equal to the
frozen synthesized netlist.
