==============================================================================
R02 Lane regions in the first trial placement
==============================================================================

1 Run
=====

The trial6 netlist (R01) was floorplanned with the outline, macro, pin,
keep-out and grid hooks, and placed with each lane's memory side in a region
covering the whole half band next to its macros' pins.

2 What failed
=============

The global placer keeps every other cell out of a region, so the four half
bands (about 451,000 um2 each) were lost to the rest of the design:

    [INFO GPL-1002] Placed Cell Area            987065.0736
    [INFO GPL-1003] Available Free Area         1055048.1984
    [INFO GPL-1004] Minimum Feasible Density        0.7800 (cell_area / free_area)

The Farrow, rotator, combiner and command port would have been packed to 78%
in the east column and the middle of the bands. The run was stopped during
resizing.

3 Fix
=====

Each region became a strip along its own row's pin edge. A 110 um strip then
failed at once:

    [INFO GPL-0017] Fixed instances area:       119968.128 um^2
    [INFO GPL-0019] Utilization:                   125.737 %
    [ERROR GPL-0301] Utilization 125.737 % exceeds 100%.

The placer charges each region with about 120,000 um2 of fixed area that is
not visible in the region itself, so the strip was made 165 um deep, which
places each group at about 52%:

==================  ================  ============  ==============
Region              Region area       Utilization   Rest of core
==================  ================  ============  ==============
half band (R02a)    451,600 um2       24%           78% (stopped)
110 um strip        183,600 um2       126% (error)  --
165 um strip        275,400 um2       52%           47%
==================  ================  ============  ==============

The cause of the fixed area that the placer reports inside each region was
not found; it is listed as a weakness of the region guides.
