==============================================================================
R14 Density fill
==============================================================================

1 Fill in this flow
===================

Release 1.1 shipped without fill, and the kit's density rules failed on
it on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2. Before the fill
was planned, the following was established on run 25's base.

- The platform's ``density_fill`` writes ``dbFill`` shapes into the
  database, which the flow's stream step writes to the GDS. With the
  platform's rules (2 x 5 um on Metal1 to Metal5, 1 um from other shapes)
  reached 17% on Metal2 on release 1.0's base (record R11, section 4).
- The kit's filler (``sg13g2_filler_Metal.lym`` and its siblings, run in
  place through ``filler.py``) draws 1 um squares 1.5 to 2 um apart and
  larger squares, 0.42 um from other metal, and fills only inside a seal
  ring. Its spaces are fixed in batch mode, and on release 1.0's base it
  reached 19.8% on Metal2 and 21.6% on Metal3 (record R11, section 4).
- Sign-off's ``drc`` and ``lvs`` hold the GDS to the database and accept
  extra shapes in the design's top cell (``signoff help decks``). A trial
  with fill on every layer but TopMetal2 passed ``lvs``.
- Sign-off's extraction does not see fill in either place. Its script
  (``build/signoff/NAME/parasitics/slow_1p08V_125C.tcl``) reads the
  database and runs OpenRCX, and OpenRCX reads no ``dbFill`` shape (record
  R11, section 4, on a small block):

      read_db $::so::odb
      extract_parasitics -ext_model_file $::so::rules

The fill is therefore drawn by the project (``scripts/fill.py``) into each
revision's GDS after its final database, and timed by the project
(``make fill-timing``), with the fill extracted as grounded metal. OpenRCX
has no floating conductor, so grounded fill is the only form that it can
extract, and it bounds from above the capacitance that the real, floating
fill adds. Hold is judged on both, since less capacitance is the worse
side for hold.

2 Trials on run 25's base
=========================

Each layer was first filled as densely as the kit allows (0.42 um from
every drawn shape, 5, 2 and 1 um squares), and then with wider spaces
where a layer had room. The totals over the die (drawn and fill) are
listed in the table below.

==========  ============  ======  ======  ======  ======
Layer       Drawn (%)     0.42    0.8     1.2     1.5
==========  ============  ======  ======  ======  ======
Metal2      12.74         39.4    33.6    27.7    --
Metal3      17.45         37.6    30.5    --      --
Metal4      11.32         58.5    --      --      42.6
Metal5      11.42         59.5    --      --      41.2
==========  ============  ======  ======  ======  ======

The densest fill took Metal4 and Metal5 to the 60% maximum, added 14.4%
to the net capacitance (nominal extraction, grounded fill) and turned the
base's setup at the slow corner from +0.330 ns to -0.069 ns at 7.5 ns.
The plan of specification section 9.6 followed from this: the kit's
minimum space only on Metal2 and Metal3, 1.8 um on Metal4 and Metal5,
1 um on Metal1, and the clock nets and the 3,034 nets within 0.5 ns of
setup at 7.25 ns kept clear (1.5 um beside them, nothing over or under
them). With that plan the fill added 8.1% to the net capacitance, and
setup read +0.264 ns at 7.5 ns and +0.014 ns at 7.25 ns on the unrepaired
base. The keep-away left Metal3 at 34.98%, under the minimum, so Metal2
and Metal3 now also take bars of 5 x 2, 5 x 1 and 2 x 1 um in the narrow
gaps, which brought Metal3 to 37.0%.

The densest trial was checked by sign-off's ``drc`` with the density rules
on. Its density part failed only TM2.c. Its main rules failed where pieces
of two tiles had merged across the tile edge (13 MnFil.a2 and 725
TM1Fil.a1 markers) and on 488,032 pieces off the 5 nm grid, which the
enhanced fill's free origins put there. Each tile is now filled half a
fill space short of its edges, and the fill is worked out in grid units
(review rows DR-28 and DR-29).

3 Run 26
========

Run 26 is the fill and the ECO rounds on run 25's routed base. Its base
database is run 25's: the stamps of the stages up to the closing round
were written again with the stage runner's own hash, since the changes
since run 25 (a comment in ``flow/hooks/decap.tcl`` and the optional fill
input of ``flow/hooks/extract_corners.tcl``) change no database. ``make
fill``, ``make eco``, ``make fill-eco`` and ``make fill-eco-round1`` then
ran at commit 008b28c (4 and 6 threads), and sign-off ran on each
revision with its own configuration (4 threads), beside other trials.

The fill stage took about 15 minutes on the base: the unfilled extraction,
the keep-away list (1,961 clock nets and 3,034 critical nets), the seven
layers side by side (33 to 305 s each), the merge and the filled
extraction. The kit's density deck read the filled base as the table
below gives.

==========  ========  ========  ==========
Layer       Drawn     Filled    Rule
            (%)       (%)       (%)
==========  ========  ========  ==========
Activ       31.56     35.97     35 to 55
GatPoly     19.48     19.48     15 min
Metal1      28.60     37.24     35 to 60
Metal2      12.74     38.45     35 to 60
Metal3      17.45     36.49     35 to 60
Metal4      11.32     37.31     35 to 60
Metal5      11.42     36.65     35 to 60
TopMetal1   13.47     42.25     25 to 70
TopMetal2   0         0         25 to 70
==========  ========  ========  ==========

No 800 um window broke its limits on any layer, where the unfilled layout
had 24 windows under 25% on each of Metal2 to Metal5. Sign-off's ``drc``
ran 590 rules with the density rules, found the GDS equal to the database
in wires and cells, and failed only TM2.c, which ``signoff/pending``
lists. ``lvs`` passed on the filled GDS.

The ECO rounds read the base's wires extracted with its fill. The first
round read +0.008 ns at 7.25 ns on them, sized eight cells up, moved three
buffers and rerouted 32 nets, and its routed result read +0.124 ns on the
wires extracted again with the base's fill (362 fill pieces beside the 92
nets whose wires changed left out). The second round found nothing to
gain. The revision's own fill, drawn afresh, differs from the base's in
3,899 of about 957,000 pieces, in 33 squares of 200 um around the
rerouted nets. The own timing check on each revision's filled wires
gave the figures below (ns, worst of each mode and corner).

==================  ============  ============  ============  ============
Revision            func setup,   func hold,    shift setup,  shift hold,
                    slow          fast          slow          fast
==================  ============  ============  ============  ============
Base, 7.5 ns        +0.258        +0.035        +0.753        +0.035
ECO, 7.25 ns        +0.124        +0.035        +0.753        +0.035
==================  ============  ============  ============  ============

The check was seen to fail on a bad input: the base's filled wires timed
at a 6.5 ns period read -0.742 ns, and the session exited with status 1,
as ``make fill-timing`` now shows after each run.

Without fill, sign-off gave the base +0.330 ns and +0.034 ns. The fill
adds 9.1% to the net capacitance (768.2 to 838.4 pF, nominal; median
7.8%, 95th percentile 23.7%) and costs the base 0.072 ns of setup, about a
third of what a uniform 9.1% would cost at 25 ps a percent (record R11),
because the nets that set the margin are kept clear. Hold at the fast corner did not get worse.

Sign-off, with the density rules on, gave both revisions every check but
TM2.c, which ``signoff/pending`` holds, as the table below shows. The
figures are sign-off's, on wires without fill.

==========================  ======================  ======================
Figure                      Base, 7.5 ns            ECO revision, 7.25 ns
==========================  ======================  ======================
Verdict                     SIGNOFF OPEN, 29        SIGNOFF OPEN, 30
                            passed, TM2.c open      passed, TM2.c open
Setup, func, slow (ns)      +0.330                  +0.205
Hold, fast (ns)             +0.034                  +0.034
Workload power (mW)         113.49                  117.38
Static IR drop              0.12%                   0.13%
DRC main and density rules  TM2.c only              TM2.c only
LVS                         pass                    pass
ECO changes                 --                      8 resized, 3 moved
                                                    (0.01%, 0.00%)
==========================  ======================  ======================

The ECO revision's setup without fill rose from run 25's +0.177 ns to
+0.205 ns, since its rounds now close on the filled wires. The first
round alone, built again into its own folder by ``make
fill-eco-round1``, made the same eight sizes and three moves, and its
sign-off read the same as the revision's (SIGNOFF OPEN, 30 passed,
TM2.c open, +0.205 ns, 117.38 mW), since the second round changed
nothing. ``make handoff``, ``make handoff-eco`` and both read-back checks
passed on the filled layouts (358 port figures at each corner, and the
bad early view failed as it must in each).

4 Not run
=========

- A clean ``make signoff`` of the release with the fill. Run 26's base is
  run 25's, and its stamps were rewritten.
- The kit's extra DRC rules on a filled GDS (the fill rules MnFil.a1 and
  MnFil.b, AFil.a to b and the rest). The main rules and the density rules
  passed.
- Any check of the grounded-fill model against a field solver, and any
  timing with the fill floating.
