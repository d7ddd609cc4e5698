==============================================================================
R15 The first ECO round's loss in routing
==============================================================================

1 The loss
==========

On run 25's decap base the first ECO round alone timed +0.147 ns of setup
at 7.25 ns before routing, and sign-off measured +0.072 ns on the routed
result (record *Decap cells*, section 3). The round's worst endpoints were
timed again outside the flow three ways, each with the round's Liberty,
constraints and ``define_corners slow fast``.

- Estimate: run 25's base database and its extracted base wires
  (``eco/6_0_base_*.spef``), with the round's five size changes and its one
  move applied as its log gives them and the moved buffer's nets estimated
  as the round estimates them. This repeats the round's +0.147 ns.
- Routed: the round's routed database with the wires that
  ``flow/hooks/extract_corners.tcl`` extracted from it for the ECO target
  (``eco/6_0_round1_*.spef``, identical to the round's own but for the
  date).
- Sign-off: sign-off's own database and slow-corner extraction.

The routed and sign-off readings agree to 0.1 ps on every endpoint below
0.33 ns, so the flow's extraction is not at fault. Only one endpoint lost
more than 0.011 ns, as the table below shows.

=============================================  ========  ========  ========
Endpoint (setup, slow, 7.25 ns)                Base      Estimate  Routed
=============================================  ========  ========  ========
``u_lane2/u_rotator/low_i_r[17]``              +0.107    +0.147    +0.072
``u_lane3/u_rotator/low_i_i[17]``              +0.155    +0.177    +0.177
``u_lane0/u_accumulator/rate[5]``              +0.205    +0.205    +0.205
``u_lane3/u_rotator/low_i_i[16]``              +0.080    +0.299    +0.288
=============================================  ========  ========  ========

Along lane 2's rotator path every stage agrees with the estimate within
2 ps except the last net, the 400 um output of ``_16052_`` to
``place22137``. Sign-off's report reads:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        1   80.1020    1.0451    0.8659    8.8003 ^ u_lane2/u_rotator/_16052_/Y (sg13g2_xnor2_1)
        1    6.5194    0.0720    0.3830    9.1833 ^ u_lane2/u_rotator/place22137/X (sg13g2_buf_8)
                                           0.0716   slack (MET)

where the estimate had 73.6 fF, 0.807 ns and 0.352 ns (+0.147 ns). The
net is ``u_lane2/u_rotator/_00087_``, and the round changed neither of its
cells. Its wire was rerouted all the same, as the next table shows.

==============================  ==========================  ==========================
Net ``_00087_``                 Base                        Round 1 alone, run 25
==============================  ==========================  ==========================
Wire                            398 um                      409 um
Layers                          Metal3 280 um, Metal5       Metal3 389 um, Metal2
                                107 um, Metal4 9 um         20 um
Load, slow, with the pin        73.6 fF                     80.1 fF
Global-route guide              Metal3, then Metal5         Metal3 alone
==============================  ==========================  ==========================

The 0.075 ns is therefore not an error of the estimate, of the decap
cells (which carry only Metal1 and stand nowhere on the new route) or of
antenna repair (no violation, no diode). It is the reroute of one
untouched net.

2 Cause
=======

``dbInst setOrient`` keeps the cell's origin, so a flip between ``R0`` and
``MX`` moves the cell's box by one row (3.78 um). The round's buffer moves
set the location first and the orientation after it. Among the buffers
it tried was ``place22137`` (``R0``), placed beside its driver
``_16052_`` (``MX``), and for the same reason its trial stood a row below
the driver's. The move gained too little and was taken back in the same
order, which left the buffer one row above its place. The round
then timed on as before, since the buffer's nets keep their extracted
wires.

Before legalizing, the round locks every cell whose master and place are
unchanged, so ``place22137`` was left free. The legalizer moved it back
down to its own place, inside the global router's incremental mode. A
copy of the round with extra prints only, stopped after global routing,
showed this.

.. code-block:: text

   probe: unlocked u_lane2/u_rotator/place22137 sg13g2_buf_8 2179680 865620 R0
   Total cells:                       7
   eco_round: 0 added, 5 resized, 1 moved
   reroute: 20 nets to route again
   [INFO GRT-0009] rerouting 4 nets.
   [DEBUG GRT-incr] Dirty nets:
   [DEBUG GRT-incr]  u_lane2/u_rotator/_00087_
   [DEBUG GRT-incr]  u_lane3/u_rotator/_00226_
   [DEBUG GRT-incr]  u_lane3/u_rotator/net22201
   [DEBUG GRT-incr]  u_lane2/u_rotator/net22137

The base has the buffer at (2179680, 861840). Since it ended where it had
stood, the round counted it as unchanged and did not count its nets among
the 20, but the move had marked both of them dirty. The global router
gave them new guides and removed their wires (22 nets had no wires after
global routing, against the 20 that the round had cleared), and the
detailed router routed ``_00087_`` again on Metal3 in place of Metal5.

The record *Release 1.1*, section 1, found the same net rerouted in run
22's first round with neither cell changed. That round did not move
``place22137``. Had it tried the move and taken it back, as run 25's round
did, the same would follow, but run 22's databases were not traced again
to check this.

The two-round revision was not hurt. Its second round, timed on the wires
extracted after the first, started from +0.072 ns on the same endpoint and
moved ``place22137`` beside ``_16052_`` for good, after which sign-off
reads +0.895 ns there and +0.177 ns worst (lane 3's ``low_i_i[17]``).

3 Fix
=====

``flow/hooks/eco_round.tcl`` now sets the orientation before the location
in every move: the trial, its take-back, and the take-back and redo of
kept moves around ``global_route -start_incremental``. The round's record
of each cell holds its orientation as well, for locking and counting.
Before legalizing, the round stops with exit status 1 when any cell
outside its own edits differs from the start database, so that such a
cell can no longer pass unseen to the legalizer and the global router.

The fixed round was run on run 25's base (its ``6_final.odb`` and
``eco/6_0_base_*.spef``, copied) in a build folder of its own at
7.25 ns, with four threads where the flow uses eight, through detailed
routing and fill. Its wires were extracted with
``flow/hooks/extract_corners.tcl`` and timed as in section 1. It made the
same edits, left ``place22137`` where it stood and legalized six cells.
The table below sets it against run 25's round.

======================================  ==============  ==============  ==============
Figure (slow corner, 7.25 ns)           Estimate        Run 25 round    Fixed round
======================================  ==============  ==============  ==============
Worst setup                             +0.147 ns       +0.072 ns       +0.148 ns
``low_i_r[17]`` (lane 2)                +0.147 ns       +0.072 ns       +0.148 ns
``low_i_i[17]`` (lane 3)                +0.177 ns       +0.177 ns       +0.177 ns
``low_i_i[16]`` (lane 3)                +0.299 ns       +0.288 ns       +0.288 ns
Worst hold, both corners                +0.034 ns       +0.034 ns       +0.034 ns
Slew and load violators                 none            none            none
Nets with new wires against the base    --              112             110
Resized / moved, ``check_eco_caps.py``  5 / 1           5 / 1           5 / 1 (0.01%,
                                                                        0.00% of area)
======================================  ==============  ==============  ==============

The two nets of ``place22137`` keep the base's wires. The 110 nets with
new wires are all among run 25's 112: the 20 nets of the changed cells, 78
clock nets and 12 other signal nets that the detailed router rerouted in
part, as in record *Findings of the release 1.0 review*, section 3. Apart
from lane 3's endpoints beside the edits, no listed endpoint moves by more
than 1 ps against the estimate. The 0.011 ns lost on ``low_i_i[16]`` comes
from lane 3's nets that the round did change and route again, among them
the moved buffer's, which the round estimates from their Steiner trees
(``_09189_``'s output, 8.2 fF estimated against 9.6 fF routed). It does
not limit the round.

The hook's comment on the order was reworded after this run; its commands
are those that ran.

To see the new check fail, the fixed round was run once more with only
the failed trial's take-back put back in the old order. It stopped with
exit status 1 before legalizing:

.. code-block:: text

   eco_round: FAIL 1 cells changed outside the round's edits
   eco_round: changed u_lane2/u_rotator/place22137 sg13g2_buf_8 {2179680 861840} R0 -> sg13g2_buf_8 {2179680 865620} R0

4 Not run
=========

- Sign-off on the fixed round. The figures above are OpenSTA's on the
  flow's extraction, which matched sign-off to 0.1 ps on run 25's round.
- The flow's report and GDS steps after the fixed round, and its layout
  checks.
- The two-round revision with the fix. Its first round now routes
  differently, so ``make eco`` runs both rounds again, and its second
  round's result is not known.
- A trace of run 22's loss with the fix.
