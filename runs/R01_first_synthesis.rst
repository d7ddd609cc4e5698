==============================================================================
R01 First synthesis and the choice of FRAC_BITS
==============================================================================

1 Run
=====

The full RTL, four lanes and eight macros, was synthesized hierarchically by
the flow with ``FRAC_BITS`` at 8 (variant trial8) and at 6 (variant trial6),
ABC's area script and the typical library. Cells were counted from
``synth_stat.txt`` without the buffers that ABC adds, the tie cells and the
macros.

2 Result
========

The counts of the two runs are compared below.

==========  =======  ========  ====  =====  ===========  ======
FRAC_BITS   Cells    Buffers   Ties  Flops  Logic cells  Area
==========  =======  ========  ====  =====  ===========  ======
8           81,130   3,956     43    7,682  77,123       1.83 mm2
6           77,413   3,839     43    7,598  73,523       1.79 mm2
==========  =======  ========  ====  =====  ===========  ======

The trial8 netlist came from the RTL one revision before trial6, so part of
the 3,600-cell step is that revision; the Farrow stages alone differ by about
1,150 cells per lane between 6 and 8 bits in a synthesis of the module alone.
Area includes the macros (745,444 um2).

3 Decision
==========

``FRAC_BITS`` is 6, the value nearest to the planned 32,000 cells. No value
in the range reaches it: the rotator (7,100 cells a lane, six multipliers of
12 to 13 bits) and the Farrow (4,700) are far above the plan's unit estimates
of 3,500 and 2,750, and the planned size in the specification is corrected to
the measured count of about 73,500 logic cells. This is within the sign-off
ceiling of 1.5 times the locked 64,000 cells. The function is kept whole.
