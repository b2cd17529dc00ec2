Engine: snapshot pins spread, repair at global route, first detailed route
=========================================================================

These runs take the engine (commit 038cb66) from its floorplan through its
clock tree, global route with repair, and the first three iterations of
detailed routing. The RTL is that of row-route-2.

Pins and global route
---------------------

In row-route-2 the 525 snapshot pins took every other M4 track of the east
edge from the inner corner up (53 um), and the global route overflowed by
921 tracks in the 36 by 30 um corner. The corner held 55% cell area, and
among its cells were 461 of the context table's, 525 hold buffers, 309
clock cells and 292 port buffers. The snapshot pins now take every third
track from 8 um above the corner (80 um of edge).

============================ ============ ============
figure                       row-route-2  row-route-3
============================ ============ ============
hold buffers after the tree  2,775        2,983
setup after the tree         +0.16 ps     +0.04 ps
hold after the tree          +9.5 ps      +7.98 ps
global route overflow        921          0
setup at global route        -450.0 ps    -201.96 ps
hold at global route         -109.3 ps    -30.86 ps
============================ ============ ============

The route used M2 55% and M3 61% of their tracks at a 10% derate.

Repair at global route
----------------------

``repair_design`` at global-route parasitics fixed 30 slew violations (39
buffers) in 40 seconds. ``repair_timing`` took setup from -201.96 ps to
+0.06 ps (484 cells resized, mostly to a faster threshold) and hold from
-30.86 ps on 337 endpoints to +9.28 ps with 400 buffers, in 17 minutes.
Legalizing them moved cells up to 28.6 um, and the incremental route that
followed ended with congestion:

::

    [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
    [WARNING GRT-0115] Global routing finished with congestion.
    worst slack max -232.18
    worst slack min -1.59
    tns max -1122.76

Detailed route
--------------

Detailed routing was started on that database at eight threads, against
the rule of starting only from a clean route, to see how the router fared.
It peaked at 17.9 GB and did not converge:

========== ============ ===========
iteration  violations   minutes
========== ============ ===========
0          49,172       23.6
1          30,996       28.7
2          31,148       26.5
========== ============ ===========

The violations were spread over M2 to M4, mostly end-of-line keep-outs
(about 13,000), shorts (about 8,600) and metal spacing (about 3,300),
not gathered in one place. The run was stopped in its fourth iteration.

Global route at the platform's derate (row-route-4)
---------------------------------------------------

The same clock tree database was routed again at the platform's 25%, with
slew and setup repaired at global-route parasitics, the cells legalized and
the whole design routed again (no hold repair at this stage):

============================== ============ ============
figure                         row-route-3  row-route-4
============================== ============ ============
derate on M2 to M5             10%          25%
overflow before repair         0            791
setup before repair            -201.96 ps   -469.91 ps
hold before repair             -30.86 ps    -87.69 ps
overflow after repair          congestion   1,047
setup after repair             -232.18 ps   -338.11 ps
hold after repair              -1.59 ps     -147.37 ps
============================== ============ ============

At 25% the overflow came back to the inner corner (x 64 to 112 um, y 0 to
37 um), on the snapshot read bus and the above-row links, with M2 63% and
M3 71% of their tracks used. Setup repair stopped at -100.3 ps on
``above_read_address[7]``, and the route after it lengthened the corner's
nets again.

Diagnosis and next run
----------------------

* At 10% the route is clean but promises tracks that the detailed router
  cannot use anywhere in the engine; at 25% the corner overflows. The
  engine is at 61% utilization after its tree, with 2,983 hold buffers, on
  four routing layers. Of the hold buffers, 817 sit on input port paths
  (417 on the snapshot read bus, 171 on substream data, 135 on the command
  parameters) and 2,166 on internal paths, counted back through buffers
  from each hold buffer on the clock tree database. The next floorplan needs
  fewer cells in the corner and more room overall.
* Detailed routing waits for a route that is clean at the platform's
  derate.

Not reached: a finished detailed route, GDS, views of the routed engine and
the sign-off run.
