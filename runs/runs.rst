==============================================================================
Whitchurch-FDC runs
==============================================================================

.. Table of flow runs and their records

1 Runs
======

Each row is one run of the flow on the full design. Timing is at the slow
corner for setup and the fast corner for hold, at 7.5 ns with 5% derates and
wires estimated from placement, read by ``scripts/report_timing.tcl`` on the
last database of the stage reached. Area is the standard-cell area without
the macros. No run has reached routing, so overflow and DRC are not measured
yet, and hold is not repaired before the clock tree.

=====  ========  ==========  ========  ========  ========  ========  =====  ==========  ======
Run    Variant   Stage       WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (mm2)  Record
=====  ========  ==========  ========  ========  ========  ========  =====  ==========  ======
1      trial8    synthesis   --        --        --        --        --     1.09        R01
2      trial6    synthesis   --        --        --        --        --     1.04        R01
3      trial6    resizing    -1.80     -240      --        --        --     1.14        R02
4      trial6    placement   -6.81     -2,066    -0.50     --        --     1.09        R03
5      abcA-C    synthesis   --        --        --        --        --     1.03-1.17   R03
6      base      placement   -2.27     -135      -0.41     --        --     --          R04
7      base      placement   -0.45     -5.14     -0.37     --        --     1.40        R04
8      base      placement   -0.20     -0.60     --        --        --     1.40        R04
9      base      placement   -0.73     -7.82     -0.53     --        --     1.39        R04
10     base      placement   -0.63     -3.86     -0.46     --        --     1.38        R04
=====  ========  ==========  ========  ========  ========  ========  =====  ==========  ======

Run 8 is run 7's database with the repair chains removed by hand, which the
flow has done since. Run 10 comes from commit ee0c076.
