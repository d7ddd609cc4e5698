==============================================================================
R19 Clock tree rebalancing, routed
==============================================================================

1 Change
========

Release 1.1's ``clk_core`` tree spreads its registers' arrivals by 0.733 ns
at slow in sign-off (run 25), against 0.44 ns for release 1.0. The study of
record R12, section 5, traced the spread to three habits of the tree
builder and cut it from 0.767 to 0.527 ns on global-route wires with a
rebalancing step after the builder. That step is now part of the tree
stage. ``flow/hooks/cts_rebalance.tcl`` is sourced by
``flow/hooks/cts_repair.tcl`` after the SRAM pins, moved registers and
split nodes, and before the repair. Its sections, named by
``FDC_TREE_FIX`` in ``flow/backend.mk``, are listed below.

- ``solo``: a register hung on an upper node beside leaf buffers gets a
  ``buf_4`` leaf of its own.
- ``regroup``: a leaf moves to the nearest node of its tree and level with
  a free load, where that node is at least 150 um nearer
  (``FDC_TREE_REGROUP_UM``) and its net stays within 450 um of
  half-perimeter (``FDC_TREE_LEAF_NET_UM``).
- ``bigleaf``: a ``buf_4`` leaf behind a net over 450 um becomes a
  ``buf_8``.
- ``chains``: the builder's 45 delay buffers are taken out, and the
  branches of each driving net share one ``buf_4`` chain, measured again
  after each change, for at most six passes.

The hook is the study's best attempt with its comments shortened and its
settings read from the backend configuration. The hook is also an input
of the tree stage, so a change to it reruns the stage.

2 Tree stage and global route
=============================

The rebalanced run (run 27) started from run 25's placed database and stamps,
which match the stage runner's hashes of the present synthesis,
floorplan and placement inputs, and ran ``make close CORES=6`` from the
tree stage onward. Its hook wrote the same 145 lines as the study's, among
them the following.

.. code-block:: text

   cts_rebalance: 43 leaves added for registers on upper nodes
   cts_rebalance: 41 leaves moved to a nearer node of their level
   cts_rebalance: 69 leaves on nets over 450 um made buf_8
   cts_rebalance: 45 delay buffers of the builder taken out
   cts_rebalance: 41 delay buffers in shared chains

The table below sets the rebalanced run beside run 25 and beside the
study's figures. Spreads are ``scripts/clock_tree_report.tcl``'s, without
derates, and tree power is ``scripts/power_estimate.tcl``'s at the typical
corner with default activity, so every figure is an estimate. The power
script counts ``clkbuf_*`` cells only, so the delay buffers are added in
the second power figure.

=========================================  ===============  ===============  ===============
Figure                                     Run 25           Study, best      Rebalanced run
=========================================  ===============  ===============  ===============
Tree cells, buf_4 / buf_8                  960 / 951        975 / 975        975 / 975
Delay buffers among them                   45 (buf_8)       41 (buf_4)       41 (buf_4)
clk_core spread, tree stage, slow / typ    0.658 / 0.467    0.398 / 0.313    0.398 / 0.313
clk_cfg spread, tree stage, slow           0.302            0.368            0.368
Setup / hold after tree repair (ns)        +0.247 / +0.049  +0.247 / +0.049  +0.247 / +0.049
Hold buffers at the tree stage             585              531              531
Global route overflow                      0                0                0
Global route wire length (m)               6.544            6.540            6.540
Setup after global-route repair (ns)       -0.148           -0.144           -0.144
Buffers added / cells resized              624 / 655        671 / 653        671 / 653
Hold buffers at global route               237              177              177
clk_core spread, global route, slow / typ  0.767 / 0.528    0.527 / 0.400    0.527 / 0.400
clk_cfg spread, global route, slow         0.401            0.484            0.484
clk_core mean latency, global route, slow  2.902            3.066            3.066
Tree power, script / with delay (mW)       25.55 / 26.09    26.09 / 26.40    26.09 / 26.40
=========================================  ===============  ===============  ===============

Every figure of the rebalanced run equals the study's, and run 25's own
tree and global route equal the study's rebuilt release tree, so the port
changed nothing and run 25's placement serves as run 22's. Spreads are in
ns. Overflow stayed 0 and setup at global route was 0.004 ns better than
run 25's, so the run went on to detailed routing.

3 Routed base
=============

Detailed routing ran the decap hook first, which placed 36,853 cells
(1.200 nF) where run 25 placed 36,834. The router's line and the table
below compare the route with run 25's. The rebalanced run had 6 threads
on a machine shared with other jobs, and run 25 had 8 threads beside a
DRC run, so the times compare only roughly.

.. code-block:: text

   decap: 36853 cells, 1.200 nF, 434576 um2 of 1687178 um2 free (25.8%), farthest 22.7 um from a clock driver

===============================  ===================  ==================
Detailed route                   Run 25               Rebalanced run
===============================  ===================  ==================
Violations by pass               24,340 / 6,125 /     24,499 / 6,108 /
                                 5,353 / 159 / 0      5,232 / 123 / 0
First route, elapsed and CPU     28 min 46 s, 3 h 20  43 min 5 s, 3 h 35
Route stage with antenna rounds  59 min               82 min
Wire length                      4,898,786 um         4,896,466 um
Vias                             658,082              657,634
Antenna diodes                   24 + 1               19 + 1
Router violations at the end     0                    0
Finish stage                     83 min               110 min
===============================  ===================  ==================

The timing of the finish stage and the closing round is the flow's own,
each on wires extracted by ``flow/hooks/extract_corners.tcl``. On run 25
the closing round's starting figure equals sign-off's setup slack
(+0.330 ns). The table below gives those figures.

========================================  ===============  ===============
Setup / hold (ns), slow and fast corners  Run 25           Rebalanced run
========================================  ===============  ===============
Routed, before the post-route repair      -0.294 / -0.069  -0.359 / -0.028
After the post-route repair               +0.328 / +0.030  +0.304 / +0.031
Timing round, start                       +0.330 / +0.028  +0.304 / +0.027
Closing round, start                      +0.330 / +0.024  +0.301 / +0.033
Closing round, end                        +0.330 / +0.034  +0.301 / +0.033
========================================  ===============  ===============

The closing round's lines for the rebalanced run follow.

.. code-block:: text

   timing_round: start
   worst slack max 0.301
   worst slack min 0.033
   timing_round: 3 added, 0 removed, 0 resized, 0 moved

The spreads on routed wires are given in the table below.
``scripts/clock_skew.tcl`` gives the mean of early and late arrival with
the SDC's derates, as sign-off counts skew, and
``scripts/clock_tree_report.tcl`` gives nominal arrivals. Run 25's figures
are read on the hand-off wires of its final database, and the rebalanced
run's on the closing round's wires, extracted from the finish stage's
database in the same way (the closing round changes no tree cell).

======================================  =============  ==============
Routed clock tree                       Run 25         Rebalanced run
======================================  =============  ==============
clk_core spread, slow (clock_skew.tcl)  0.733 ns       0.594 ns
clk_cfg spread, slow (clock_skew.tcl)   0.378 ns       0.521 ns
clk_core mean latency, slow             2.477 ns       2.610 ns
clk_core spread, nominal, slow / typ    0.739 / 0.471  0.597 / 0.353
clk_cfg spread, nominal, slow           0.380 ns       0.523 ns
Worst clock pin slew, typ / slow        87 / 140 ps    93 / 153 ps
Tree cells, buf_4 / buf_8               960 / 951      975 / 975
======================================  =============  ==============

The ``clk_core`` lines of ``scripts/clock_skew.tcl`` read as follows
(sinks, earliest, mean, latest, spread in ns).

.. code-block:: text

   run 25:     skew: clock clk_core   7156    2.186    2.477    2.919    0.733
   rebalanced: skew: clock clk_core   7156    2.391    2.610    2.985    0.594

The routed ``clk_core`` spread fell by 0.139 ns, about 60% of the
0.24 ns that global routing promised, but setup did not follow. The slack
on the flow's extracted wires is 0.029 ns worse than run 25's at the same
step, and the routed slack before repair is 0.065 ns worse. The clock
arrives 0.133 ns later on average, and the SDC's 5% derates act on the
longer clock paths, which may account for part of the loss. The worst
paths were not traced one by one. The chains also left ``clk_cfg``
0.143 ns wider, as the study had found at global route. Hold gained
0.009 ns at the closing round's start.

4 Sign-off
==========

Sign-off was not run on the rebalanced base, so it has no sign-off
setup, hold, power or DRC and LVS figure. Its final database, GDS and
SPEF files were written by ``make close CORES=6`` in the run's own build
folder, and ``signoff run signoff/whitchurch_fdc.toml`` from that clone
would judge them. The ECO revision (``make eco``) was not built either.

Run 25's sign-off figures, for reference, are setup +0.330 ns, hold
+0.034 ns, 113.49 mW of workload power and 0.733 ns of clock skew on the
base, and setup +0.177 ns at 7.25 ns and 117.38 mW on the ECO revision.
The only power figure of the rebalanced run is the estimate of
section 2, 0.31 mW more tree power than run 25 at global route (typical
corner, default activity), far inside the goals of 120 and 124 mW.

5 Decision
==========

The rebalancing is not adopted. It trades 0.139 ns of ``clk_core``
spread for 0.029 ns of setup on the flow's own extracted wires, a
``clk_cfg`` spread 0.143 ns wider, 0.133 ns more latency and 39 more
tree cells. The block's margin is its setup slack, not its skew, so the
change gains nothing within the power goals. The hook stays in
``flow/hooks/`` with its settings in ``flow/backend.mk``, and
``FDC_TREE_FIX`` is empty, so the hook is not sourced. Setting
``FDC_TREE_FIX = solo regroup bigleaf chains`` rebuilds the tree of this
record.

A later attempt would have to cut the spread without raising the
latency, and settle ``clk_cfg``.

6 Not run
=========

- Sign-off of the rebalanced base and its layout checks, and so its
  sign-off setup, hold, workload power, IR drop, DRC and LVS. The run
  stopped at the end of the closing round to keep within its time.
- The ECO revision and the first ECO round alone on the rebalanced base.
- A trace of the worst setup paths on both bases, to find where the
  0.029 ns went.
- A rerun of the tree stage with ``FDC_TREE_FIX`` empty, to show that
  the committed settings rebuild run 25's tree. The hook is then not
  sourced, and ``cts_repair.tcl`` is otherwise unchanged.
