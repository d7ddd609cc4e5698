==============================================================================
R17 Hand-off early and late timing views
==============================================================================

1 Cause
=======

The hand-off Liberty of each corner came from ``write_timing_model``,
which sets the derates aside while it writes and gives each output one
clock-to-output table, the latest. A chip's hold check on ``cmd_tready``
then started 0.48 ns after the block's own earliest change at the slow
corner (run 25, both revisions), because the output's earliest change
starts at the second stage of the ``clk_cfg`` reset synchronizer and its
latest at the third. The setup and hold values of the inputs carried no
derates either.

2 Fix
=====

``scripts/handoff.tcl`` keeps the written model as a template and times
each of its checks and clock-to-output values again in the same session,
with the project's derates in force. It writes two files per corner,
``whitchurch_fdc_CORNER_late.lib`` for max analysis and
``whitchurch_fdc_CORNER_early.lib`` for min analysis. One file cannot hold
both, since a Liberty arc has no early table and OpenSTA keeps only one of
two like arcs between the same pins. A file with both ``cmd_tready`` arcs
read back the late one for min analysis. The clock-tree-path arcs stay
nominal and the slew tables are not derated.

With the derates set to 1.0, the same timing gave back all 584 check and
clock-to-output values of the template to 0.01 ps (run 25's base at the
slow corner, run by hand), and each output's nominal latest arrival lay
within 0.24 ps of its template table at the output's own load.

``scripts/handoff_readback.tcl`` reads the pair with ``read_liberty -max``
and ``-min``, and ``tests/cases/handoff_top.sdc`` sets the derate of the
block's instance to 1.0 so that the top does not derate the views again.
The earliest output change is now judged like the latest, within 0.20 ns
either way. The input tolerances, the verdicts and the exit status are
unchanged.

3 Runs
======

``make handoff`` and ``make handoff-eco`` ran with ``CORES=3`` on copies of
run 25's final databases (with ``-o close`` and ``-o eco``, so that no
stage was rebuilt), about 15 minutes a revision, and ``make handoff-check``
and ``make handoff-check-eco`` then passed at every corner. The SPEF (but
for its date), netlist, LEF and SDC files equal run 25's own hand-off
files. The log lines of the base's slow corner follow.

.. code-block:: text

   handoff: late view, 584 tables from 292 arcs
   handoff: early view, 584 tables from 292 arcs
   slow   output_max  rsp_tdata[6]         3.395     3.542       0.147      0.200   68 pass
   slow   output_min  rsp_tdata[4]         3.033     3.166       0.133      0.200   68 pass
   handoff_readback: PASS slow, 358 port figures

The table below gives the earliest and latest change of the three
outputs with the widest spread, read back under the test top from the
clock's edge at its clock port, before the change (run 25's views, with
the top's derates on the late table) and after it, against sign-off, for
run 25's base in ns. The ECO revision's agree within 1 ps.

======  ===============  ========  ========  ========  ========  ========  ========
Corner  Port             Earliest  Earliest  Earliest  Latest    Latest    Latest
                         before    after     sign-off  before    after     sign-off
======  ===============  ========  ========  ========  ========  ========  ========
slow    ``cmd_tready``      3.504     2.892     3.023     3.988     3.988     4.133
slow    ``scan_out[0]``     3.689     3.689     3.807     4.260     4.260     4.390
slow    ``scan_out[4]``     3.490     3.490     3.609     4.007     4.007     4.140
fast    ``cmd_tready``      1.410     1.163     1.171     1.610     1.610     1.619
fast    ``scan_out[0]``     1.498     1.498     1.533     1.712     1.712     1.749
fast    ``scan_out[4]``     1.377     1.377     1.407     1.577     1.577     1.612
======  ===============  ========  ========  ========  ========  ========  ========

Only ``cmd_tready`` moved by more than 1.5 ps: its earliest change by
-0.612 ns at the slow corner, -0.371 ns at the typical and -0.247 ns at
the fast. The other outputs change earliest and latest through one path,
so the top's derates on the old table gave the same figures. The input
figures moved by the derates: every setup figure by 0.087 to 0.337 ns and
every hold figure by 0.087 to 0.180 ns at the slow corner. The nearest
setup figure now differs from sign-off's by 0.011 ns (was 0.257 ns) and
the nearest hold figure by 0.093 ns (was 0.234 ns).

At the end of each check the read-back ran on a bad input, the slow early
view with ``cmd_tready``'s clock-to-output 0.5 ns later, and failed as it
must.

.. code-block:: text

   handoff-check bad input (expected): handoff_readback: FAIL slow: cmd_tready output_min differs by -0.369 ns, over 0.200 ns
   handoff-check bad input: failed as expected, the check works

Read back with the late view alone for min analysis, as a chip that
reads one file would, the slow corner failed on nine outputs, among them
``cmd_tready`` by -0.810 ns (run 25's base, run by hand).

4 Not checked
=============

The value check against the template ran at the slow corner of the base
only. No timer other than OpenSTA read the views, so the pair as a late
and an early library set elsewhere is untested. The read-back compares
each table at the top's 20 fF only, not its load slope. Sign-off, the
shift mode and ``make ci`` were not run.
