Top: global placement stopped at an overflow of 0.25
====================================================

The top ran at commit 19f775f on the engine views of row-place-3
(f27d71f). Commit 19f775f changed only the engine's parser, which the top
reads as a black box for its ports, so its top-level netlist is the one of
f27d71f. Synthesis gave 35,473 cells with the six macros (7,830 um2), the
same count as in top-place-2.

Why global placement diverged
-----------------------------

We measured the free row area of the spine (rows less fixed cells) against
the movable cell area that global placement put there. The figures are at
an overflow of 0.24 on this run's inputs, and for the trial of top-place-2
at its final overflow of 0.195:

====================================== ========= ============= =============
region                                 free rows top-place-2t  this run
====================================== ========= ============= =============
vertical arm, north of the cross       5,417 um2 3,116 um2 56% 2,882 um2 53%
vertical arm, at the cross             664 um2   420 um2 63%   400 um2 60%
vertical arm, south of the cross       5,381 um2 1,735 um2 32% 1,668 um2 31%
horizontal arm, both ends              1,556 um2 338 um2 22%   322 um2 21%
die-edge channels (soft blockage)      972 um2   0             0
====================================== ========= ============= =============

The 56 um arm holds the top's cells with room to spare. Its free rows
(11,462 um2) are about twice the cells placed in it, and the south half is
under a third full. The arm does not need to be wider. At 0.5 um bins and
the target density of 0.62, the excess at overflow 0.24 was 1,485 um2, of
which 715 um2 lay in the north half, 388 um2 in the south half around the
snapshot store, 163 um2 over macros and channels and 98 um2 at the
pass-through clusters. Port buffers and the pass-through logic account for
under 60 um2 of it. No single place is over-full.

Divergence does not depend on the timing-driven repair. Three runs diverged
at the same iteration:

============================== ================================== ===============================
run                            before                             after
============================== ================================== ===============================
top-place-2, timing-driven     0.214 at iteration 330             0.85, GPL-0305
top-place-2t, timing-driven    0.195 at iteration 338             reverted to 338 (GPL-0998)
top-place-3a, no timing repair 0.218 at iteration 340             0.86 at 590, HPWL 6.2e5 to 9.7e6
============================== ================================== ===============================

Top-place-1 of record was also legalized from an overflow of 0.222. The
placer has never taken this top below about 0.2. GPL's own summary of this
run gives the likely reason:

::

    [INFO GPL-1003] Available Free Area         11949.1702
    [INFO GPL-1004] Minimum Feasible Density        0.4900 (cell_area / free_area)
    [INFO GPL-1008]     - For 80% usage of free space: 0.6010

At a target of 0.62 the cells must fill 79% of the free area to reach the
default overflow of 0.1, and a fifth of that area lies in the die-edge
channels and at the ends of the horizontal arm, far from any net. The
density penalty then grows until the step length fails. This was not
confirmed by a run at a higher target density.

Fix
---

Global placement now stops at an overflow of 0.25
(``GLOBAL_PLACEMENT_ARGS = -overflow 0.25``), before the divergence, and
legalization places the rest. Timing-driven mode is off
(``GPL_TIMING_DRIVEN = 0``). It buffered a placement that had not spread
(+9.7% area), took 13 minutes and made no difference to the divergence.
The resize step repairs the same nets after placement. Global placement now
takes 96 seconds:

::

    [INFO GPL-1001] Global placement finished at iteration 319
    319 |   0.2476 |  6.378074e+05 |  |  3.27e-06

Run of record
-------------

``make cabac_array-place`` would have placed the engine again at 19f775f
first, so the run used the same stamp and ORFS commands without the engine
prerequisite. It took 20 minutes on eight threads.

Placement finished and legalized, and ``make cabac_array-check`` passed
all 44 checks on it (``check_floorplan: all passed``). Detailed placement
moved cells 0.6 um on average and 31.8 um at most, and found no overlaps.
The resize step added 2,144 buffers and resized 1,000 cells (+0.8% area).

::

    3_detailed_place.rpt:  tns max -4429090.00
                           wns max -1472.11
                           setup violation count 8651
                           hold violation count 3753
    Design area 61666 um^2 86% utilization.

========================================= ================ ================
figure (detailed placement, SS, flow SDC) top-place-2t     top-place-3
========================================= ================ ================
global placement                          timing-driven,   stopped at 0.248
                                          reverted, 0.195
setup WNS                                 -367.1 ps        -1,472.1 ps
setup TNS                                 -227.3 ns        -4,429.1 ns
setup violations                          not recorded     8,651
hold WNS (before the clock tree)          -299.4 ps        -301.7 ps
design area, utilization                  not recorded     61,666 um2, 86%
floorplan check                           not reached      all passed
========================================= ================ ================

Timing is far worse than in the trial, which had the timing-driven
repair inside global placement. Worst paths from the report:

========== ========================================== ===========================================
slack      from                                       to
========== ========================================== ===========================================
-1472.1 ps ``scan_en`` (input port)                   ``u_row2`` (engine input)
-270.5 ps  ``scan_en`` (input port)                   bridge ``core_params[41]``
-301.7 ps  ``u_row0`` (engine output), hold           store ``u_west0_buffer.entries[0][227]``
========== ========================================== ===========================================

The worst setup path is ``scan_en`` through its buffer tree down the spine
to an engine. The split into cell and wire delay was not extracted, because
``make cabac_array-paths`` stopped with STA-0511 in ``paths.tcl`` (line
115) on this database. The hold misses are the engines' outputs into the
store's input buffers and are left to the clock tree.

The picture ``doc/figures/cabac_array_placed.png`` is of this database. The
logic fills the vertical arm north of the cross and thins out south of the
snapshot store, as the table of regions shows.

Open
----

* Setup at placement is 1.1 ns worse than the timing-driven trial. With
  timing-driven mode off, the next run must repair timing before the clock
  tree, or bring timing-driven mode back with the stop at 0.25.
* A target density set from GPL's minimum feasible density of 0.49 (at
  most 70% use of the free area, about 0.70) has not been tried.
* ``ref_in`` and ``ref_out`` pins spread over 50 um of the west and east
  edges (y 116 to 166 um), four times the horizontal arm, so their port
  buffers are drawn over the engines.

Not checked here: the clock tree, global routing, hold after the tree and
early sign-off on this database.
