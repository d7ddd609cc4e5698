==============================================================================
R16 Repeatability of the flow
==============================================================================

1 Method
========

Run 24 had the same stage inputs as run 22 (the stage runner's hashes
were equal), yet its databases differed from global placement on, while
the placer's log repeated run 22's apart from the clone's path. Two clean
clones of one commit were built to find out why, each with its build
folder inside the clone, by ``make place CORES=3``. The clones' paths were
30 and 43 characters long before the fix and 30 and 53 after it. The pair
built after the fix was carried on by ``make cts CORES=3``.

Each stage was compared in four ways, listed below.

- The stage runner's stamps and every results file (netlists, SDC and
  databases of ``1_*`` to ``4_*``) were compared byte for byte.
- Each database's content was listed with every instance's master,
  location, orientation and placement status, every net with its pins,
  every port with its pin shapes, and the rows, regions and groups.
- The same listing was compared in database order with the object ids,
  which is the order in which the tools walk the design.
- Every log was compared with the clone's path replaced and run times
  dropped.

2 First difference
==================

At commit 24fab32 the two clones had equal stamps and equal databases up
to the input of global placement, and their placement logs were equal
line for line. The flow's own summary lines give the hash of each
database.

.. code-block:: text

   clone of 30 characters
   3_2_place_iop                      1            233 588a24a4ed5a7d8e0e90
   3_3_place_gp                     543           1244 080a34b06486cb13d3e8
   3_4_place_resized                240            723 79d667cb5a08efadd059
   3_5_place_dp                     314            901 dd64fbafbb0c3d86ce54
   clone of 43 characters
   3_2_place_iop                      1            233 588a24a4ed5a7d8e0e90
   3_3_place_gp                     540           1244 125aa2a9f5d4b83d9723
   3_4_place_resized                237            723 f30d08fbe475a7cc206c
   3_5_place_dp                     323            903 f924260f56307a45e27b

The first clone repeated run 24's hashes exactly, although run 24 ran at
8 threads in another folder. The thread count does not change placement,
and a new path changes it only through the heap (section 3). The table below lists each stage's comparison.

==========================  ==========  ==========  ==========  ==========
Stage result                Bytes       Content     Ids         Log
==========================  ==========  ==========  ==========  ==========
``1_1_yosys_canonicalize``  differ      --          --          run time
``1_2_yosys.v``             differ      --          --          run time
``1_synth.odb``             equal       equal       equal       equal
``2_floorplan.odb``         equal       equal       equal       equal
``3_2_place_iop.odb``       equal       equal       equal       equal
``3_3_place_gp.odb``        40 bytes    equal       equal       equal
``3_4_place_resized.odb``   differ      equal       20 lines    equal
``3_place.odb``             differ      equal       22 lines    equal
==========================  ==========  ==========  ==========  ==========

The global placement database differs in 40 bytes, all of them links
between objects by id, while its content and its order are equal. The
resizer's new buffers then take the freed ids in another order, as the
listing in database order of ``3_4_place_resized.odb`` shows.

.. code-block:: text

   < inst 2799 u_lane3/wire30024 sg13g2_buf_4 733621 1527110 R0 PLACED
   < inst 2800 u_lane1/wire30028 sg13g2_buf_8 1251534 576691 R0 PLACED
   ---
   > inst 2799 wire30023 sg13g2_buf_8 1702198 379294 R0 PLACED
   > inst 2800 u_lane3/wire30027 sg13g2_buf_8 802503 1509786 R0 PLACED

Ids 2799 and 2800, and six more from 83,590 to 84,043, were the eight tie
cells that drove the scan output ports. Every buffer has the same name,
master and location in both clones, so the placed design is the same,
but every later tool walks the instances in another order.

The netlist ``1_2_yosys.v`` and the canonical RTLIL also differed, since
their source attributes hold the path to the clone's RTL, for example
``src = "../../../<clone>/rtl/fdc_apply_compare.sv:5.8"``. The database
read from the netlist did not.

3 Cause
=======

The global placement hook stitches the scan chains and then removes the
tie cells that fed the scan outputs. It removed them in the order of
``lsort -unique`` over their instance handles. A handle is the text of
the object's address, lowest byte first
(``_40a02f9721560000_p_odb__dbInst``), so the sort follows the heap
layout, which moves with the length of the paths and the environment
that the process holds. The order of removal sets the free list that
the next ``dbInst_create`` draws from. The same database read from two
folders gave two orders (ids in removal order).

.. code-block:: text

   database in a folder of 10 characters
   tie_order: 84043 2800 83984 83947 83836 2799 83590 83970
   database in a folder of 51 characters
   tie_order: 83836 2799 83590 83970 84043 2800 83984 83947

The placement hook alone was run six times on the same
``3_2_place_iop.odb``, from these two folders with three lengths of
environment. It wrote three different databases, and with the fix it
wrote one database in all six runs.

4 Fix
=====

The two changes are listed below.

- ``flow/hooks/scan_stitch.tcl`` collects the tie cells by name and
  removes them in name order.
- ``flow/config.mk`` sets ``SYNTH_REPEATABLE_BUILD``, so the flow's
  synthesis drops the source attributes before it writes the netlist.
  ``1_synth.odb`` is unchanged by it, byte for byte.

Both change stage inputs, so the next build runs every stage again. The
placed design's content is unchanged by the fix, and only the ids of the
resizer's buffers move.

5 After the fix
===============

At commit 9c4f95b two clean clones at paths of 30 and 53 characters gave
the results below.

==========================  ==========  ==========  ==========  ==========
Stage result                Bytes       Content     Ids         Log
==========================  ==========  ==========  ==========  ==========
``1_*`` (netlist, SDC, db)  equal       equal       equal       run time
``2_*`` (six databases)     equal       equal       equal       equal
``3_*`` (six databases)     equal       equal       equal       equal
``4_1_cts.odb``             equal       equal       equal       equal
``4_cts.odb``, ``.sdc``     equal       equal       equal       equal
==========================  ==========  ==========  ==========  ==========

The logs of synthesis differ only in Yosys's closing lines, which hold
its run times and a hash of the log. The summary lines of both clones read
as follows.

.. code-block:: text

   3_3_place_gp                     626           1244 c0e53ea3a44115205b46
   3_4_place_resized                254            723 02c8da50a42178be7530
   3_5_place_dp                     386            901 02524ecf751b42945d85
   4_1_cts                          258           1110 6ffc39f8aa48e3a6ed91

The clone of 30 characters was then built to placement a second time in
the same folder, from an empty build folder. Every results file from
``1_*`` to ``3_*`` was equal to the first build's byte for byte, and the
logs differed only in run times. With the pair, this shows no race in
the tools through placement at 3 threads.

Each build took 28 minutes to placement and 7 minutes more for the tree,
two at a time on a shared machine.

6 Runs 22 and 24 beyond placement
=================================

Runs 22 and 24 were compared from their own databases in the same way.
Their content is the same through the clock tree (``4_cts.odb``) and
their global routes are the same net by net, with the ids moved as in
section 2. The first difference in content is in detailed routing, in
its first pass.

.. code-block:: text

   run 22:     Completing 80% with 10547 violations.
   run 24:     Completing 80% with 10548 violations.

The router's input differed in ids only, which is the likely cause.
Whether the router repeats itself on equal databases was not tested,
since no pair was routed.

7 Not run
=========

Routing, the finish stage, the closing rounds, the ECO rounds and
sign-off were not run on either pair, so repeatability after the clock
tree is not shown. No build was made at another thread count, since the
clone of 30 characters at 3 threads repeated run 24's databases at 8. The
databases of the next full build will differ from run 24's and run 25's
in their ids from placement on, though not in their placed content, and
so possibly in their routes (section 6).
