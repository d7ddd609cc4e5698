==============================================================================
R18 Droop estimate and decap by tile
==============================================================================

1 Method
========

The decap budget of the specification (section 9.4) holds the clock
network's own charge at 10% droop, and leaves the registers' clock-pin
charge to the grid and the idle logic (design review, DR-22). No figure
said how far the supply droops locally. ``scripts/droop_estimate.tcl``
(``make droop``) now gives one for each 40 um tile of the core, counted
from the core's lower left corner, on a routed database with its typical
extraction. All its figures are estimates.

The charge drawn from VDD in one cycle is the sum of three parts, each put
into the tile that holds the cell:

- Each clock net's wire capacitance (SPEF) and pin capacitance (Liberty)
  times 1.2 V, at its driver. The two nets driven from the clock ports are
  left out, since the chip drives them.
- The internal energy of each clock buffer and clock gate for one rising
  and one falling input, at its input slew and output load, divided by
  1.2 V. Every clock gate is taken as enabled.
- The clock-pin internal energy of each register for one rising and one
  falling clock, divided by 1.2 V. The flops' clock nodes switch whatever
  the data, so each pin takes the largest of its states (the states differ
  by about 5%). This averages 18.2 fC a flop.

The energies are read from the typical Liberty file (1.2 V, 25 C) as text,
so that the flow's own sessions, which load the slow and fast files only,
can use them too. The SRAMs' own clock energy is left out, since the
macros have their own supply pins and capacitance. ``clk_cfg`` is taken to
switch in the same edge as ``clk_core``, and the clock period is used only
to express the charge as power.

The tile's decap capacitance is its count of ``sg13g2_decap_4`` and
``sg13g2_decap_8`` times 17.9 fF and 35.5 fF (``make decap-cap``). The
idle logic's capacitance is half of each non-clock net's wire and pin
capacitance, put at its driver. An idle node ties its capacitance across
the supply through the driver's conducting transistor: a high node its
capacitance to VSS and the substrate, a low node its capacitance to VDD
and the wells. Half of the node's total is taken for either. The wells'
junction capacitance and the cells' internal nodes are left out, so the
idle figure is low and the droop high.

The droop is dV/V = Q / ((C_decap + C_idle) x 1.2 V). It assumes the whole
charge is drawn in the clock edge from the tile's own capacitance, with no
package or grid inductance and no refill from the grid within the edge.
Charge moves between neighbouring tiles through the rails and straps, so
the same figure with the charge and capacitance of the 3 x 3 tiles around
each pooled is given beside it. Neither includes the grid's resistance.

The script fails (exit status 1) where it cannot read a file, where a
clock net or a net with loads has no extracted wire capacitance, or where
a clock cell or register has no energy table. With the D_NET section of one
clock net taken out of the SPEF, it failed as follows.

.. code-block:: text

   droop: tile 0,4: clock net clknet_leaf_0_clk_core_regs has no wire capacitance
   droop: FAIL 1 tiles with problems

2 Run 25's base
===============

The estimate ran on run 25's final base with sign-off's typical SPEF, and
again on wires extracted by ``flow/hooks/extract_corners.tcl``, as ``make
droop`` extracts them. Both gave the same figures, which follow.

.. code-block:: text

   droop: clock nets 0.0957 nC, clock cells 0.0893 nC, registers 0.1522 nC a cycle (53.9 mW at 7.50 ns)
   droop: decap 1.200 nF, idle logic 0.732 nF, 2 port-driven clock nets and 8 macro clock pins left out
   droop: 1651 tiles draw clock charge, 999 over 10% (1177 3 x 3 blocks), worst 1845.4% at (30,17) (estimate)

The clock network's 0.185 nC is higher than the specification's 0.14 nC,
which came from sign-off's power at each net's own activity. Here every
gate is enabled, ``clk_cfg`` switches with ``clk_core`` and each pin takes
its largest state. The registers' 0.152 nC is that of 8,360 flops (the
review's 0.125 nC counted 7,083). Over the whole block, 0.337 nC on
1.93 nF droops 14.5%. Four antenna diodes on clock nets count as registers
in the table, at 0.3 fC each.

The ten worst tiles are listed below (estimates, corners of the tiles in
um from the core's lower left corner).

=======  ============  =========  =========  =====  ========  ========  ========  ========
Tile     x, y (um)     Clock fC   Regs fC    Regs   Decap fF  Idle fF   dV/V      3 x 3
=======  ============  =========  =========  =====  ========  ========  ========  ========
30,17    1200, 680     799.8      0.0        0      0.0       36.1      1845%     25.8%
16,17    640, 680      169.8      36.3       2      0.0       16.9      1017%     11.0%
10,17    400, 680      332.4      0.0        0      35.8      16.5      530%      13.1%
35,17    1400, 680     214.0      0.0        0      0.0       47.1      379%      13.3%
42,4     1680, 160     1500.9     310.2      17     35.5      365.3     377%      59.1%
32,17    1280, 680     71.9       36.4       2      0.0       25.2      358%      17.2%
42,3     1680, 120     687.7      293.2      16     0.0       350.4     233%      71.0%
36,8     1440, 320     1191.7     237.5      13     0.0       622.8     191%      71.2%
13,28    520, 1120     267.9      399.9      22     0.0       303.1     184%      41.0%
37,17    1480, 680     55.2       18.1       1      0.0       35.8      171%      18.2%
=======  ============  =========  =========  =====  ========  ========  ========  ========

The tiles of row 17 hold only the strip of rows below lane 1's SRAMs,
which start at 690 um, with a few tree buffers (three ``buf_8`` in tile
30,17) and almost no idle logic, so their own figure means little and the
3 x 3 figure is the better guide. Tiles 42,3 to 46,5 and 36,8 lie east of
the SRAMs, where the tree's trunk buffers, clock gates and registers are
packed (ten ``buf_8``, two ``buf_4``, three clock gates and 17 flops in
tile 42,4), with under 80 um2 of free sites a tile. The tiles fall into
the bins below.

.. code-block:: text

    0 to  2%     57 ######
    2 to  4%    135 ##############
    4 to  6%    144 ###############
    6 to  8%    152 ################
    8 to 10%    164 #################
   10 to 12%    151 ################
   12 to 14%    100 ##########
   14 to 16%     91 ##########
   16 to 18%     98 ##########
   18 to 20%     80 ########
   20% and up   479 ################################################

3 Decap by tile
===============

``flow/hooks/decap.tcl`` now adds cells where a tile is over 10%. It
estimates each tile's charge and idle capacitance before the candidates
are placed, with the same code (``flow/hooks/droop_tiles.tcl``) on wires
estimated from the placement, and keeps the clock-driver rule for the
first 1.2 nF. Every tile still over 10% then takes candidates in its own
gaps, worst tile first, until it meets 10% or its gaps are used up. Every
3 x 3 block still over 10% then takes candidates in its middle tile and
its eight neighbours, worst block first, until it meets 10%. The 60%
limit for each 10 um square and the fixed (``FIRM``) status apply to
every cell, and candidates not taken are removed as before.

The placement estimate was compared with the routed one of section 2 on
run 25's global-route database. Each total came within 1% (clock wires
1.004, clock cells 1.006, registers 1.010 and idle capacitance 1.002,
routed over placement), and nine in ten of the tiles drawing more than
100 fC came within 5% of their routed charge (idle capacitance within
11%). On run 25's own decap cells, the placement estimate finds 993
tiles over 10% where the routed one finds 999, and 14.5% over the whole
block in both. The estimate is therefore used unscaled. The global-route
estimate read the clock wires 12% high and was not used. Where a tile
holds few cells, the two can differ more, because the finishing repair
moved cells after routing (tile 12,17 reads 417% on the placement and
137% routed).

The hook ran on a copy of run 25's ``5_1_grt.odb`` in the flow's own
route step (``do-5_2_route`` with ``SKIP_DETAILED_ROUTE=1``, which loads
the database, the slow and fast Liberty files, the SDC and ``setRC.tcl``,
runs the hook and writes ``5_2_route.odb`` without routing). Its lines
follow.

.. code-block:: text

   decap: 36834 cells, 1.200 nF, 434542 um2 of 1687158 um2 free (25.8%), farthest 22.8 um from a clock driver
   decap: after the clock-driver rule 993 tiles over 10%, 1178 3 x 3 blocks, worst tile 1071.6% (estimate)
   decap: 19011 more cells in 1247 tiles, 0.617 nF, 223465 um2; 774 tiles over 10%, 710 3 x 3 blocks, worst tile 1071.6% (estimate)

The first 36,834 cells are those of run 25, at the same sites. A check
made for this test placed the candidates again on the copy and found no
10 um square over 60% and every decap cell fixed. The hook's time in the
step rose from 19 to 25 s to 51 s. The table below sets the hook's
result against run 25's, both estimated from the placement.

=======================================  ====================  ======================
Figure (estimate)                        Clock-driver rule     With the tile rule
=======================================  ====================  ======================
Decap cells                              36,834                55,845
Decap capacitance                        1.200 nF              1.817 nF
Decap area, share of free sites          434,542 um2, 25.8%    658,007 um2, 39.0%
Tiles over 10% (of 1,651)                993                   774
Tiles over 20%                           477                   393
3 x 3 blocks over 10%                    1,178                 710
3 x 3 blocks over 20%                    312                   181
Median tile                              12.4%                 9.8%
Whole block                              14.5%                 11.0%
Worst tile                               1072% (30,17)         1072% (30,17)
=======================================  ====================  ======================

The 19,011 added cells (3,305 ``decap_4`` and 15,706 ``decap_8``) stand in
1,247 tiles, as the next table gives by region. West is the SRAM columns
(x under 1,609 um), east the column beside them.

===========================  ======  ========  ========  ===========
Region                       Tiles   decap_4   decap_8   Capacitance
===========================  ======  ========  ========  ===========
West, below lane 1's SRAMs   409     867       4,783     185 pF
West, above lane 2's SRAMs   396     994       5,419     210 pF
West, between the SRAMs      5       5         12        1 pF
East, y under 690 um         186     610       2,341     94 pF
East, y 690 to 935 um        75      239       767       32 pF
East, y over 935 um          176     590       2,384     95 pF
===========================  ======  ========  ========  ===========

None of the 20 worst tiles of section 2 took a further cell, since their
few gaps were already at the 60% limit or too narrow for a decap cell, so
their own figures did not move. Their blocks were served from
their neighbours (tile 18,30's block from 33.3% to 17.2%, tile 42,4's
from 60.8% to 55.3%). Room runs out before 10% is met in 774 tiles.

The kit's cells carry the following Activ area (merged shapes of the
cell in the kit's GDS, read with KLayout): ``decap_4`` 3.54 um2,
``decap_8`` 6.36 um2, ``fill_1`` 0.43 um2 and ``fill_2`` 1.07 um2. The
added cells hold 111,601 um2 of Activ, 2.6% of the block's 4.258 mm2.
Without them their sites would hold plain fill (two ``fill_2`` for a
``decap_4``, three ``fill_2`` and a ``fill_1`` for a ``decap_8``), so the
net gain is 47,442 um2, 1.1% of the block's area, against run 25's 31.6%
Activ density. The block stays under the kit's 35% minimum.

4 Routed trial (run 28)
=======================

Run 28 routed the tile rule from run 25's global routes (``make close``
at 4 threads on a shared machine, stopped after the finish stage's repair
for lack of time). The hook kept run 25's 36,834 cells and added the
19,011 of section 3. The first detailed route went from 24,340 markers to
none in five passes, as run 25's did (24,340 to none), and the antenna
repairs that follow left none. The route stage took 28,380 s of CPU time
against run 25's 24,064 s. The finish stage's repair on the extracted
wires then read the figures below, against run 25 at the same point.

================================  ============  ============
At the finish stage's repair      Run 25        Run 28
================================  ============  ============
Setup, slow, before (ns)          -0.294        -0.285
Setup, slow, after (ns)           +0.328        +0.307
Hold, fast, after (ns)            +0.030        +0.030
Detailed-route markers            0             0
================================  ============  ============

The tile rule costs 0.021 ns of setup at that point. Run 28 was not
carried through the closing round, the ECO rounds or sign-off, so its DRC
with the kit's deck (M1.b beside the new cells), its power and its ECO
room are not known.

5 Not run
=========

- Detailed routing, the finish and closing rounds, the ECO rounds and
  sign-off with the tile rule. Its effect on the router's time and on
  M1.b, on timing and on the room left for the ECO rounds (DR-24, now
  39% of free sites taken where 26% were) is unknown.
- The droop estimate on a routed database with the tile rule, and on the
  ECO revision.
- Any check of the estimate against a circuit simulation or a dynamic
  IR-drop analysis. The grid's resistance and inductance, the package and
  the refill within the edge are not modelled, and only the typical
  corner was used.
- The SRAMs' own clock energy and their internal capacitance.
- The Activ density of a GDS with the tile rule; the gain above is counted
  from the cells.

6 Proposed review row
=====================

The text below is proposed for row DR-22 of the design review, in place
of the present one.

Finding (serious): The decap budget counts the tree's 0.14 nC a cycle but
not the registers' clock-pin charge. On run 25's base ``make droop``
estimates 0.337 nC a cycle (0.185 nC in the clock network with every gate
enabled, 0.152 nC in 8,360 flops) against 1.200 nF of decap and 0.732 nF
of idle logic, a droop of 14.5% over the block, with 999 of 1,651 tiles
over 10% (1,177 of their 3 x 3 blocks).

Fix: The decap hook adds cells to every tile over 10% on its placement
estimate, in its own gaps and then its neighbours', within the 60% limit
of each square. On run 25's global routes it adds 19,011 cells (0.617 nF),
which leaves 774 tiles and 710 blocks over 10% and 11.0% over the block,
since the worst tiles have no gaps. Not yet routed or signed off, so open.

Covered by: ``make droop`` (an estimate, fails where parasitics or energy
tables are missing), record R18.
