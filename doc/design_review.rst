==============================================================================
Whitchurch-FDC design review
==============================================================================

.. Faults found in the plan, their fixes and their coverage

1 Scope
=======

The plan was reviewed against the requirements by reading, with concrete
cases worked through it: ordinary operation, limits, errors and mode changes,
and the area, timing and floorplan budgets. A second reading of the plan
added rows DR-15 to DR-17, and the clock tree of release 1.1 was reviewed
from the specification alone (DR-18 to DR-21), as were the decap cells of
section 9.4 (DR-22 to DR-27) and the density fill of section 9.6 (DR-28 to
DR-34). Row DR-35 is a fault of the fill that a run found, not a reading.
Each row below gives the
failing case, its severity, the fix now in the specification, and the bench run, proof or flow
run that covers it. Bench runs are named by their plusargs.

2 Findings
==========

The serious findings are listed first.

======  ========  =====================================================  ==================================================  ====================================
Row     Severity  Failing case                                           Fix                                                 Covered by
======  ========  =====================================================  ==================================================  ====================================
DR-1    serious   An update loaded in one cycle reaches the output at    An update for N takes effect from y(N). The apply   bench ``test=update``
                  different depths: enabling lane 2 with the delay       strobe leaves 14 cycles ahead and travels down
                  stepping 16 to 1,200.5 and the gain 0 to 1 sums about  each lane, each group loading as sample N passes
                  ten samples 1,184 samples out of line, and a gated     it. The gate opens at the accumulator load and
                  lane's frozen stages are summed when its mask lifts.   the combiner masks the lane until sample N.
DR-2    serious   With 8 fraction bits and d = 100.999 the fraction      Half an LSB of mu is added before the split, the    bench ``test=frac``
                  rounds to 256, mu wraps to 0 and the taps stay at      taps come from the sum's integer part and mu is
                  100, one sample off at every integer crossing.         its truncated fraction.
DR-3    serious   ARM answered at the update's end blocks every later    ARM is answered at once (OK, BUSY,                  bench ``test=arm``
                  command for up to days; answered at once, a later      CORE_IN_RESET), and the outcome is a register.
                  abort would be a second response to one command.
DR-4    serious   A config reset between core edges N-2 and N-1 clears   The shadows, the apply count and the mask are       bench ``test=cfgreset``
                  the shadows while the core still sees the arm, so a    cleared only in the first config cycle after the
                  lane loads zeros or a mix of old and cleared bits.     reset; the arm request is withdrawn at once.
DR-5    serious   A config reset in mid-packet leaves a data word to be  Headers carry a marker and odd parity, a bad        bench ``test=packets``
                  parsed as a header, which can write a wrong register   header gets one ERROR and the parser discards to
                  with status OK; a response cut short has no TLAST.     TLAST; the router resets its own partial packets.
DR-6    serious   6,900 scan flops at 63.5 um2 fill most of the planned  The core is sized from the measured cell area       ``make check-floorplan`` (floorplan
                  core, so the old outline would start at 61%.           after scan replacement by the outline hook.         stage, 52 +- 1%)
DR-7    minor     With the counter 1,000 short of its wrap and N 4,000   Counts are compared modulo 2^48; zero-fill uses a   formal ``apply_compare``
                  past it, an unsigned compare applies 5,000 early.      saturating written count, not the counter.
DR-8    minor     A core reset sets the delay to 0, outside 16 to        The reset delay is 16.0, and flags are raised       bench ``test=resets``
                  2,032, and flags every lane.                           only for enabled lanes.
DR-9    minor     A core reset can tear a status snapshot.               Snapshot registers have no reset; a cut snapshot    bench ``test=resets``
                                                                         answers CORE_IN_RESET.
DR-10   minor     d = 16 with a negative rate wraps to 2,047.99.         The delay saturates at both ends.                   bench ``test=limits``
DR-11   minor     The chip's two blocks may start their counters one     The integration notes say so; the controller        none needed in this block
                  cycle apart.                                           reads each block's counter.
DR-12   minor     The core formula and the utilization definition        Utilization is over the core less the keep-out,     ``make check-floorplan``
                  disagreed about the keep-out.                          and the core includes the keep-out.
DR-13   minor     No value of FRAC_BITS brings the count to 32,000.      FRAC_BITS is set by the rule and the planned size   first synthesis record in runs/
                                                                         corrected to the measured count.
DR-14   minor     The address loop was budgeted at 400 um, not 530 um    Budget corrected; the loop is read in the first     first placement record in runs/
                  plus a hold delay cell.                                placement's timing report.
DR-15   serious   All lanes are armed and the strobe falls two core      The lane mask is held like the apply count, kept    bench ``test=cfgreset``; sign-off
                  cycles after rst_cfg_n falls. A mask cleared with the  through the config reset, cleared after release,    ``crossings`` (qualified)
                  arm request can be sampled half-cleared (0011), so     and listed as a qualified crossing.
                  lanes 0 and 1 take the update and lanes 2 and 3 not.
DR-16   serious   The strobe fires and the done level rises and falls    Applied, applied late and dropped are recorded in   bench ``test=cfgreset`` (outcome
                  while the config side is in reset; after release it    the core (UPDATE_OUTCOME), read by snapshot; the    read after each reset)
                  can only report the update as dropped although the     config side keeps only pending and aborted.
                  lanes run on the new values.
DR-17   serious   rst_core_n falling 1 ns before a clk_core edge         Both edges of each reset are sampled by a           bench ``test=livereset`` and the
                  cleared m_axis_tvalid and m_axis_tdata through the     three-flop synchronizer. ``cmd_tready`` closes at   port edge check in every run
                  asynchronous reset, inside the mapper's 3.75 ns        the second edge, and the logic and the output       (commit 88b8250; on the RTL of
                  window, so old and cleared bits could be taken with    ports clear at the third, so every output changes   d3c35e9 the test reports 20 edge
                  TVALID high; rst_cfg_n did the same to rsp_* and       on its own clock's edge and ``cmd_tready`` never    errors on cmd_tready, rsp_* and
                  cmd_tready.                                            completes a word into a parser that is clearing     m_axis_*)
                                                                         (commit 60571bf).
DR-18   minor     The clock tree plan of release 1.1 had 959 ``buf_4``   ``sg13g2_buf_16`` is no longer offered. The gated   sign-off ``electrical`` (fanout 8 on
                  leaves for about 8,400 sinks, so at least 736 pins     ``clk_cfg`` nets are built without clusters, so     clocks) and the tree report of
                  hang on other nodes, and one ``buf_16`` remained.      their ``buf_8`` nodes drive registers. Every node   ``scripts/clock_tree_report.tcl``
                                                                         over 8 loads is split after the tree.
DR-19   minor     An SRAM joined to a leaf 247 um away (lane 3, odd      The pin buffer is a ``buf_4``, right for one pin.   sign-off ``slack`` on the read path,
                  bank) is clocked late, up to 150 ps at slow for such   The distance rule stays, since the read path has    and the SRAM arrival in the latency
                  a distance, and loads its leaf with the long wire.     0.97 ns and the address path over 3 ns. Listed as   table (integration notes)
                                                                         open.
DR-20   minor     A clock gate (``slgcp_1``, one size) driving its       Not fixed, because the builder places each gated    ``scripts/clock_tree_report.tcl``
                  first buffer over a long wire gives 150 to 400 ps of   net's root. 52 tree pins are over 150 ps at         (worst tree pin) and sign-off
                  slew at buffer inputs, which the 150 ps check at the   typical on the placed tree (105 in release 1.0),    ``electrical``
                  register clock pins does not see.                      all within Liberty's limits.
DR-21   minor     The new tree moves the insertion delay (placed         The integration notes give each revision's routed   integration notes, section 2
                  estimate 2.58 to 3.27 ns against 2.79 to 3.38 ns at    latency from each clock to the registers and the
                  slow), so a chip tree balanced to release 1.0's        SRAM clock pins, earliest and latest, at every
                  figure captures about 0.16 ns early.                   corner.
DR-22   serious   The decap budget counts the tree's 0.14 nC a cycle     The decap hook adds cells to every tile over 10%    ``make droop`` (an estimate), R18,
                  but not the registers' clock-pin charge. On run 25's   on its placement estimate, in its own gaps and      routed trial run 28
                  base ``make droop`` estimates 0.337 nC a cycle (every  then its neighbours', within the 60% limit of each
                  clock gate enabled) against 1.200 nF of decap and      square: 19,011 cells (0.617 nF) on run 25's global
                  0.732 nF of idle logic, a droop of 14.5% over the      routes, leaving 774 tiles over 10% and 11.0% over
                  block, with 999 of 1,651 tiles of 40 um over 10%.      the block, since the worst tiles have no gaps.
                                                                         Routed in run 29: 805 tiles over 10%, 11.0% over
                                                                         the block (R21). Open.
DR-23   serious   The decap cells are of class CORE SPACER, and          The stages after routing delete the plain fill by   ``check-routed`` (decap count and
                  ``remove_fillers`` deletes every such instance that    its cells' names (``remove_fill_cells``) and never  fixed status) on both revisions, run
                  is not LOCKED: three FIRM, PLACED and LOCKED decaps    call ``remove_fillers``.                            25
                  left one after it.
DR-24   serious   60% of the free sites in a 10 um square can still      Not changed. The ECO rounds were run on the decap   ECO sign-off of run 25
                  take the only gap in one row beside a gate on a        base and their result is the test; a cap per row
                  critical path, so an ECO round may find no room to     segment is the fix if they fail.
                  size that gate up.
DR-25   minor     The platform's default fill list holds the decap       ``FILL_CELLS`` names ``sg13g2_fill_1`` and          ``check-routed`` (decaps placed
                  cells, so the fill stage and the ECO refill would put  ``sg13g2_fill_2`` only, and every refill in the     after routing are not fixed)
                  decaps into routed gaps again.                         hooks uses the same two cells.
DR-26   minor     Counting the decap area in the ECO's area cap would    Both the ECO caps' own check and section 12 leave   ``make eco-caps``
                  raise its base by about a third.                       physical-only cells, fill and decap, out of
                                                                         instances and area.
DR-27   minor     Decap cells near an SRAM clock buffer may fill the 40  Not changed. The channel blockage is soft and       count of decap cells in the
                  um channels that section 9.2 keeps for repair          binds global placement only. Decap cells add no     channels, record R13
                  buffers.                                               routing, and at most 60% of any square is taken.
DR-28   serious   The block draws nothing on TopMetal2, so the kit's     TopMetal2 belongs to the chip, whose grid and fill  sign-off ``drc`` with density rules,
                  TM2.c (25% global minimum) reads 0% on its own GDS     cover the block. TM2.c stands in the pending list   run 26
                  and sign-off cannot pass with the density rules on.    with its figure and this reason, and both
                                                                         revisions read SIGNOFF OPEN on it alone.
DR-29   serious   Fill placed tile by tile up to each tile's edge lets   The free area is found over the whole die first,    sign-off ``drc`` on the filled GDS,
                  pieces of two tiles touch and merge, breaking          each tile is filled half a fill space short of its  run 26
                  MnFil.a2 (5 um) and TM1Fil.a1 (10 um). Off-grid        edges, and the fill is worked out on the 5 nm
                  origins break the 5 nm grid.                           grid. A trial without these gave 13 MnFil.a2, 725
                                                                         TM1Fil.a1 and 488,032 off-grid markers.
DR-30   serious   Sign-off extracts the database, which holds no fill,   The ECO rounds time the base on wires extracted     ``make fill-timing`` on both
                  so no sign-off figure and no ECO round would see the   with its fill, and ``make fill-timing`` times both  revisions
                  fill's capacitance.                                    modes at every corner on each revision's filled
                                                                         wires and fails ``make signoff`` on a negative
                                                                         slack.
DR-31   serious   The keep-away bands beside about 5,000 nets take fill  The planned totals are replaced by the measured     density figures of ``make fill``,
                  from Metal2 and Metal3, whose margin over 35% is       ones, keep-away included, and Metal2 and Metal3     run 26
                  about 2 points.                                        take bars in narrow gaps.
DR-32   serious   Activ and Metal1 to Metal3 stay empty over the keep-   The integration notes say that the chip places its  integration notes, section 1, and
                  out (17.7% of the 800 um window at the corner), and    monitor in the keep-out and fills around it on      ``make handoff-check`` (LEF)
                  the notes told the chip that it need fill nothing      Activ, GatPoly and Metal1 to Metal3, which the LEF
                  over the block.                                        and its footprint leave open to the chip. Metal4,
                                                                         Metal5 and TopMetal1 between the straps stay
                                                                         blocked over the whole outline.
DR-33   minor     The specification gives run 13's die (2,523.36 x       Section 9.1 gives the frozen outline's figures.     ``check-floorplan``
                  1,682.10 um) as the frozen outline, where the frozen
                  database and the density deck use 2,525.76 x 1,685.88
                  um.
DR-34   minor     Activ fill fits only in the core's margin and the      Listed. The decap cells of the tile rule (section   density figures of ``make fill``,
                  gaps at the macros, which gives about 36.3% at most    9.4) add Activ inside the rows if the margin falls  run 26
                  against a 35% minimum.                                 short.
DR-35   serious   Each polygon of the free area gets its own fill        The smaller piece of each pair under the filler     extra DRC rules on run 26 (record
                  origin, so pieces across a blocked strip narrower      space is taken out, and ``scripts/fill.py`` stops   R20, section 4) and, clean, on run
                  than the fill space, or across a corner, stand         if a pair is left. Found by the kit's extra rules   29's two revisions (R21); the
                  closer than the filler space: 133, 117, 21 and 7       on run 26, which sign-off's main rules pass.        script's own pair count
                  MnFil.b markers on Metal2 to Metal5 and 440
                  TM1Fil.b on run 26.

======  ========  =====================================================  ==================================================  ====================================
