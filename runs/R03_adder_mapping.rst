==============================================================================
R03 Ripple adders from ABC's area script
==============================================================================

1 Run
=====

The trial6 netlist was placed with the 165 um lane regions (R02), ABC's area
script (``ABC_AREA = 1``) and the typical library in synthesis.

2 Result
========

Placed timing at the slow corner, 7.5 ns, 5% derates, before any setup
repair:

    summary setup
    worst slack max -6.808
    tns max -2065.58

The worst endpoints were the rate and delay registers of every accumulator.
The path from ``u_lane0/u_accumulator/rate[0]`` runs through about 50 gates
(nand2, a21oi, o21ai in turn), 13.9 ns in all: a ripple carry. The RTL builds
both 64-bit sums as Sklansky prefix adders with carry-select upper halves
(proved equal to the plain sums), but ABC's area script maps against the
typical library with the SDC period as its target. There the ripple chain
meets the target, so ABC rebuilt the prefix adders as chains to save area.

3 Experiments at synthesis
==========================

Three synthesis settings were compared by the slack of lane 0's units with
ideal wires at the slow corner and 7.5 ns.

=======================================  =======  ============  ========  =======
Setting                                  Cells    Accumulator   Rotator   Farrow
=======================================  =======  ============  ========  =======
area script, ABC target 3.5 ns           77,413   -1.04 ns      +1.90     +3.32
area script, slow library, 6.0 ns        77,062   -1.08 ns      +1.85     +3.31
speed script (``ABC_AREA = 0``)          82,238   +3.19 ns      +1.10     +2.15
=======================================  =======  ============  ========  =======

4 Decision
==========

The speed script is used. It keeps the prefix structure at 3.2 ns of slack
for 6% more cells, which stays within the sign-off ceiling.
