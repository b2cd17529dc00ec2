Top: global placement converges on a coarser bin grid
=====================================================

Global placement of the top now reaches the usual overflow of 0.1 with
timing-driven mode on. The cause of the divergence was the placer's bin
grid. This record also covers the scan enable constraint of the flow and
the first logic-depth fixes in the snapshot store and the syntax writer.

Why global placement diverged
-----------------------------

We ran global placement alone, in a session of its own, from the
``3_2_place_iop.odb`` of top-place-3 (top RTL of f27d71f) and changed one
thing at a time. Each trial stops either at the target or when the step
length fails. Every trial on the placer's own grid stalled near 0.2 and
then diverged at the same iteration:

=========== ============================================== ================= ==========================
trial       change                                         lowest overflow   end
=========== ============================================== ================= ==========================
top-place-4a none (target density 0.62, 512 by 512 bins)   0.218 at iter 340 diverged, HPWL 6.2e5 to 9.8e6
top-place-4b the 1,563 cells between the ``ref_*`` ports   0.218 at iter 340 diverged
            and their stage flops fixed beside the flops
top-place-4c the 1,042 pass-through flops left free        0.195 at iter 340 diverged, reverted to 335
top-place-4d core widened over the engines' outer edges    0.187 at iter 350 diverged, reverted to 335
top-place-4e hard blockages, then rows cut, under the six  0.218 at iter 340 diverged, same trajectory
            soft blockages
top-place-4f target density 0.70, then 0.75                0.208, 0.192      diverged
top-place-4g soft-blocked channels filled with fixed cells 0.276             stalled, no divergence
top-place-4h pin density adjustment off                    0.182 at iter 350 diverged, reverted to 335
top-place-4i 256 by 256 bins                               0.132 at iter 350 diverged, reverted to 346
top-place-4j 128 by 128 bins                               0.099 at iter 361 converged
=========== ============================================== ================= ==========================

Neither the port buffers over the engines, the fixed pass-through flops,
the engines' overhang of the core nor the target density moves the point
of divergence. Trial 4e showed that the placer reads neither blockages
nor rows: its trajectory was identical to the base run to the last digit.

Between iterations 326 and 331 of the base run the cells that jumped were
the isolated ones in the horizontal arm, up to 26 um in five iterations,
against a median of 1.6 um. The overflow at 0.23 was spread over the whole
spine at one to three square microns per 4 um tile, with no over-full
spot. That pointed at the grid itself. The placer sizes its bins from the
whole core:

::

    [INFO GPL-0025] Ideal bin area:                  0.257 um^2
    [INFO GPL-0026] Ideal bin count:                279053
    [INFO GPL-0028] Bin count (X, Y):         512 ,    512
    [INFO GPL-0029] Bin size (W * H):       0.499 *  0.548 um

The engines and SRAMs cover 83% of that core, so the bins come out at
0.27 um2, under two average cells each. The engine's own run has
0.79 um2 bins (128 by 128 over its 13,000 um2). At 256 by 256 the top got
further (0.155) and at 128 by 128 it converged:

::

    350 |   0.1186 |  5.803021e+05 |   -0.99% |  1.66e-05 |
    [INFO GPL-1001] Global placement finished at iteration 361

We have not traced in the placer's source why the fine grid fails; the
trials tie the divergence to the bin size and to nothing else we tried.

Fix
---

``GLOBAL_PLACEMENT_ARGS = -bin_grid_count 128``, the stop at an overflow
of 0.25 is gone and ``GPL_TIMING_DRIVEN = 1`` is back.

Scan enable in the flow SDC
---------------------------

The worst path of top-place-3 (-1,472 ps) was ``scan_en`` through its
buffer tree into ``u_row2``, whose view asks for the pin 667 ps before the
edge. The sign-off SDCs are right: func holds ``scan_en`` and ``test_mode``
at 0 by case analysis and scan_shift holds both at 1. The flow SDC freed
``scan_en`` alone and timed its own paths at the core period. It now frees
both, as the sign-off notes advise, and bounds their own paths by the shift
period of 10 ns with ``set_max_delay``, since no sign-off mode times an edge
on either. Hold keeps its check. No sign-off mode reads this file.

Logic depth
-----------

Two changes at e7ee8e7, each without a cycle of latency:

* Snapshot store: the write source is picked by the arbiter's rotation over
  the three write requests alone, which agrees with the full arbitration
  whenever a write wins, so the SRAM's ``wd_in`` no longer waits for the
  read requests. The read address of each engine is kept in a register
  beside ``pending_word``, which takes the multiply by five off the request
  path.
* Syntax writer: each engine's next write address is summed beside the AW
  arbiter and only selected by the grant.

The bench passed 16 of 16 items on it, with the handoff at 14 cycles and
2.346 bins per cycle, as before.

Run of record
-------------

The top ran from synthesis at e7ee8e7 with the flow SDC and placement
settings that commit 930cf8d holds, on the engine views of row-place-3. Synthesis gave 34,830
cells. Global placement took 837 seconds on three threads:

::

    [INFO GPL-0101]    Iter: 316, overflow: 0.192, keep resizer changes at: 1, HPWL: 594242793
    [INFO GPL-0107] Timing-driven: repair_design delta area: 110.406 um^2 (+1.86%)
    [INFO GPL-1001] Global placement finished at iteration 357
    3_detailed_place.rpt:  tns max -140756.97
                           wns max -360.19
                           setup violation count 1437
                           hold violation count 3769
    Design area 61484 um^2 86% utilization.

``check_floorplan`` passed all its checks. Detailed placement moved cells
0.6 um on average and 29.9 um at most.

========================================= ================= =================
figure (detailed placement, SS, flow SDC) top-place-3       top-place-4
========================================= ================= =================
global placement                          stopped at 0.248, converged at 0.1,
                                          no timing mode    timing-driven
setup WNS                                 -1,472.1 ps       -360.2 ps
setup TNS                                 -4,429.1 ns       -140.8 ns
setup violations                          8,651             1,437
hold WNS (before the clock tree)          -301.7 ps         -300.4 ps
design area                               61,666 um2        61,484 um2
========================================= ================= =================

Worst groups (``make cabac_array-paths``; the report stops at the first
group that starts at a port, STA-0511 in ``paths.tcl``, so the rest came
from the same script with ports allowed):

========= ==== ===== ======= ====== ====== ====================================== ======================================
slack     ends depth cells   wires  along  from                                   to
========= ==== ===== ======= ====== ====== ====================================== ======================================
-360.2 ps 191  21    1351 ps 56 ps  239 um writer ``covered``                      writer ``covered``
-261.6 ps 80   14    (port)         (port) ``axi_wr_awready``                     writer ``write_address``
-185.8 ps 263  17    1173 ps 41 ps  172 um store ``word_valid``                   store SRAM ``wd_in``
-171.1 ps 348  17    1176 ps 39 ps  135 um store ``word_valid``                   store ``read_data``
-128.1 ps      22    1141 ps 14 ps  87 um  reader ``fetch_address``               reader ``ar_queue``
========= ==== ===== ======= ====== ====== ====================================== ======================================

There is no longer a path from ``pending_word`` to ``wd_in``. The writer's
named path (``queued`` to ``write_address``) reads -268.6 ps, behind its
``covered`` counts, which the AW grant also selects. The store's ``wd_in``
was still reached from ``word_valid``: synthesis kept the read requests in
the write select because the rotation indexed the whole request vector.

Open
----

* The writer's ``covered`` and AWREADY paths and the store's write select,
  taken up in top-route-1.
* The store's forwarding path into ``read_data`` (-171 ps), which needs the
  full arbitration.
* Hold (-300 ps) is left to the clock tree's repair.
