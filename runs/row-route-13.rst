Engine: the inner corner emptied by the detailed placer
=======================================================

Every detailed route of the engine so far left its violations in one
place. The 9,261 left by row-route-6 lay between x 60 and 100 um and y 0
and 40 um, and none anywhere else (10 um bins of its DRC report):

::

   y \ x    60    70     80     90
    30       0     0      0    185
    20       0     0    806  2,890
    10       0   207  2,888  1,936
     0      44   304      1      0

The global-route overflow of row-route-11 sat in the same bins. That is
the inner corner, where the floorplan held placement to half density with
a partial blockage of 24 by 10 um at the south-east corner of the core.

Cause
-----

Cell area per 5 um bin, read from the databases of run row-route-12 (x 60
to 95 um across, y 0 to 25 um down the page, percent of the bin):

::

   global placement               detailed placement
   y    60 65 70 75 80 85 90 95    60 65  70 75 80 85  90 95
   25   19 27 31 22 38 25 54 71    19 29  30 25 37 26  53 72
   20   60 26 39 26 25 25 59 75    49 36  32 25 26 28  65 77
   15   60 56 60 52 40 52 58 75    53 61  61 55 51 65 100 85
   10   66 58 56 57 65 43 67 73    56 60  59 77 94 96  97 79
    5   63 63 59 36 30 35 29 46    64 61  76 13  0  0   0 18
    0   65 66 69 32 32 29 28 29    63 73  92 11  0  0   0 17

The global placer honoured the blockage at about 30%, but the detailed
placer treats a partial blockage as a hard one and moved every cell out of
it, into the two rows of bins just above and west of it, which it filled
to 92 to 100% of their area. The repairs of the later stages put their
buffers beside their loads in the same bins. The corner's pins and clock
root were meant to have room there, and instead the densest logic of the
engine stood next to them.

Fix
---

The floorplan now cuts every other row of the corner out of the row set
and blocks it, so both placers see the same half density there (commit
9c0c1a4). On the same netlist the detailed placement then reads:

::

   y    60 65 70 75 80 85 90 95
   25   18 33 34 34 27 33 29 65
   20   44 56 48 45 45 46 60 66
   15   57 59 61 60 60 58 68 70
   10   56 59 57 61 61 64 68 67
    5   49 63 64 34 33 32 35 37
    0   35 65 63 35 30 28 28  5

No 5 um bin of the engine is above 85% any more.
