==============================================================================
R22 Hand-off abstract: the keep-out left to the chip
==============================================================================

1 Fault
=======

The keep-out at the north-east corner holds the chip's process monitor,
so the chip places cells in it and wires them on Metal1 to Metal3. The
hand-off LEF closed it to the chip. ``write_abstract_lef
-bloat_occupied_layers`` blocks every layer in use over the whole
outline, and the database's Metal1 to Metal3 obstructions over the
square, which keep the block's own router out, put those layers in use.
The macro's one rectangular footprint covered the square as well. The
read-back check held the fault in place: it failed when the square was
open on Metal1, Metal2 or Metal3. The layout itself has no cell and no
Metal1 to Metal3 shape in the square, in the database and in the GDS.

2 Fix
=====

``scripts/handoff.tcl`` now finds the keep-out as the database's Metal1
obstruction at the die's north-east corner and cuts every obstruction on
the layers up to Metal3 around it. It writes the footprint as two
OVERLAP rectangles, the outline less the square. Metal4 and Metal5 stay
blocked over the whole outline, since the block draws straps, wires and
fill there, and TopMetal1 stays blocked between and beyond the supply
straps. The obstruction part of the mended LEF reads:

.. code-block:: text

   OBS
     LAYER OVERLAP ;
      RECT  0.000 0.000 2525.760 1348.704 ;
      RECT  0.000 1348.704 2188.584 1685.880 ;
     LAYER Metal1 ;
      RECT  0.000 0.000 2525.760 1348.704 ;
      RECT  0.000 1348.704 2188.584 1685.880 ;
     ...
     LAYER Metal4 ;
      RECT  0 0 2525.76 1685.88 ;

``scripts/handoff_readback.tcl`` checks the LEF the other way round. It
fails when an obstruction or a pin on a layer up to Metal3 reaches into
the square, when Metal4 or Metal5 leaves it open, and when the footprint
is missing, covers the square or differs from the outline less the
square. A placement trial then places the block on a chip floorplan
with one cell in each corner of the square and one on the footprint
just west of it, and runs the legalizer (``detailed_placement``). The
corner cells must stay where they are and the fifth cell must be moved,
which shows that the legalizer sees the block. ``make handoff-check``
gains a second bad input: the LEF without its footprint and with Metal2
blocked over the outline, on which the check must fail.

Two tool behaviours shaped the trial. The padding check of
``check_placement`` reads the block's outline and not its footprint, so
it reports the block as a fault whenever a cell stands in the square,
while its overlap check reads the footprint. The legalizer is used
instead. The kit's cells have no symmetry in x, so the legalizer moves
a cell off a row whose orientation is MX, and the trial's cells are put
in R0 rows.

3 Run 32
========

The machine had been replaced, so no database of release 1.2 was at
hand. Run 32 is ``make signoff SIGNOFF_ARGS=--record CORES=8`` from a
clean clone of commit 50e3af2 with an empty build folder and an empty
HOME, started at 04:20. Its stage inputs are those of run 30 (commit
d7f77a4). The flow took longer on this machine (route at 06:00, closing
round at 08:01, fill at 08:10, ECO rounds at 08:50, against 2 h 47 min
to the fill in run 30), and the databases it wrote hash as in runs 29
and 30 (sha1, first 16 digits):

.. code-block:: text

   Database            Runs 29 and 30     Run 32
   4_1_cts.odb         6ffc39f8aa48e3a6   6ffc39f8aa48e3a6
   5_1_grt.odb         58c622ed845cf6bd   3ffdc752377e0686   (run 30)
   5_2_route.odb       7ed0e374493a7402   7ed0e374493a7402
   5_route.odb         b96ad146b1920846   b96ad146b1920846

As in run 30, only the global-route database differs in its bytes. The
base's sign-off read as in run 30, and ``--record`` wrote the same
figures (setup +0.3218 ns, hold +0.03114 ns, 113.51 mW; the ECO
revision +0.18571 ns, +0.031162 ns, 117.4 mW), so ``runs/signoff.csv``
is unchanged:

.. code-block:: text

   SIGNOFF OPEN whitchurch_fdc (not signed off): 27 passed; open: drc;
     not applicable: lock, frozen, rebuilt, levels, faults, record

Every own layout check of the base passed, ``make fill-timing`` read
+0.250 ns of setup at the slow corner and +0.035 ns of hold at the fast
one, as before, and the final base holds 55,845 decap cells (1.817 nF).

The ECO revision's sign-off ran while ``make handoff-eco`` was started
from the main checkout on the same build folder. Its fill stage, whose
inputs include the base's ``6_2_keepaway_nets.txt`` by absolute path,
hashed differently from the clone's, so it was taken as stale: its
results were removed and built again between 08:56 and 09:04. The
revision's ``drc`` and ``lvs`` started in that gap, and so did its
keep-out and TopMetal2 checks:

.. code-block:: text

   ERROR drc          0 of 1 items passed, 84 s
           error run: files.gds: there is no file build/flow/results/ihp-sg13g2/whitchurch_fdc/eco/6_filled.gds
   SIGNOFF FAIL whitchurch_fdc_eco (not signed off): 27 passed; failed: drc, lvs
   FAIL keep-out: .../eco/6_filled.gds is missing

Every other item passed with run 30's figures. The rebuilt fill list
equals the one that the clone wrote for the first round alone from the
same final database (``cmp`` on ``6_2_fill.txt``; the two final
databases are equal byte for byte). The stage now names that input by
its path inside the checkout, so the stamp no longer depends on where
the checkout lies. With that change in place, a ``make -n fill-eco``
from the main checkout ran the stage runner (make runs recipe lines that
call make even under ``-n``), which found the stamp stale, removed the
ECO fill again and wrote the new stamp without filling. ``make
fill-layout-eco`` then drew the fill again at 09:55. Its fill list
equals the first round's, and its GDS equals the hand-off GDS of the
ECO revision in content (KLayout's ``LayoutDiff``). ``drc`` and ``lvs``
of the revision and its own layout checks were then run again on it
(section 5).

4 Views before and after
========================

The views were first written with the previous scripts, in the clone
(``make handoff HANDOFF=build/handoff_before``), and read back with the
new check at the typical corner. Every port figure passed and the LEF
failed:

.. code-block:: text

   handoff_readback: lef 187 pins, 98 supply straps, keep-out covered on Metal1 Metal2 Metal3 Metal4 Metal5, 0 footprint shapes
   handoff_readback: FAIL lef: keep-out blocked on Metal1
   handoff_readback: FAIL lef: keep-out blocked on Metal2
   handoff_readback: FAIL lef: keep-out blocked on Metal3
   handoff_readback: FAIL lef: no footprint shape, so the whole outline is the block's
   handoff_readback: FAIL lef: the chip cannot place a cell at 2188.8 1353.24 in the keep-out
   (three more corners)

``make handoff``, ``make handoff-eco``, ``make handoff-check`` and
``make handoff-check-eco`` then ran at the commit of this record, with
4 threads. Both revisions read back within tolerance at every corner,
358 port figures each, and both bad inputs failed as they must:

.. code-block:: text

   handoff_readback: lef 187 pins, 98 supply straps, keep-out covered on Metal4 Metal5, 2 footprint shapes
   handoff_readback: PASS typ, 358 port figures
   handoff-check bad input (expected): handoff_readback: FAIL slow: cmd_tready output_min differs by -0.361 ns, over 0.200 ns
   handoff-check bad input (expected): handoff_readback: FAIL lef: keep-out blocked on Metal2
   handoff-check bad input: failed as expected, the check works

The output figure nearest its tolerance is ``rsp_tdata[6]`` at the slow
corner, 0.156 against 0.200 ns. ``make clock-latency`` gave the table of run 30 (slow
``clk_core`` registers 2.214, 2.504 and 2.966 ns), and the base's
hand-off GDS equals its filled GDS byte for byte.

5 ECO revision's checks again
=============================

``signoff run signoff/whitchurch_fdc_eco.toml --only drc,lvs`` on the
redrawn fill, in its own output folder, left TM2.c alone open, as in run
30, and passed LVS:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1830 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   PASS  lvs          10 of 10 items passed, 1972 s

With the 27 items of the first run, every item of the revision reads as
in run 30 (28 passed, TM2.c open), but not from one run of the command.
``make layout-checks`` for the revision passed again, the keep-out and
TopMetal2 checks included, with ``make fill-timing`` at +0.122 ns of
setup at 7.25 ns and +0.035 ns of hold, and its bad input at -0.628 ns.
The first round alone read ``SIGNOFF OPEN whitchurch_fdc_eco_round1``
(28 passed, TM2.c open) and its own checks passed. ``--release`` was not
run on run 32, and the make command ended with an error, since no
revision passes with TM2.c open.
