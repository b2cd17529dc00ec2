Top: the landed RTL on the engine views of row-eco-10, stopped at the fill stage
================================================================================

We built the top from its floorplan on the engine views of run row-eco-10
(RTL of 89eac49, flow of 61fee62), at eight threads, with the synthesis of
run top-place-5 (44,404 cells). An earlier start on the views of row-eco-9
was stopped in its global route, because the engine's timing ECO changed the
views (the slow view's mean register arrival moved from 457.7 to 457.0 ps).

Floorplan to detailed route
---------------------------

=================== ============ ====================================
stage               time         result
=================== ============ ====================================
global placement    10.8 min
tree                15.7 min
global route        75.1 min     no overflow on any layer (26.9% used)
detailed route      61.9 min     clean after 12 passes, 25.4 GB peak
=================== ============ ====================================

::

   [INFO RSZ-0038] Inserted 355 buffers in 379 nets.
   [INFO RSZ-0046] Found 1062 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 2.72
   worst slack min -6.51
   27666 5873 5460 750 363 201 134 108 89 43 3 0      (detailed route)

The repair at global route met setup with its 20 ps margin, then spent
58 minutes on hold. It began at -33.1 ps on the scoreboard's
``lag_ctu_limit`` registers, whose leaf buffer reads 136 ps of delay at the
fast corner on estimated wires at the tree stage. Its worst slack stayed at
-30.3 ps for about 1,070 iterations while it buffered other endpoints, and
was -6.6 ps near its end. It left setup at +2.7 ps and hold at -6.5 ps on
the estimate. The database after it holds 2,672 hold
buffers from the tree and route stages.

Fill stage
----------

The fill stage stopped on a placement check:

::

   [WARNING DPL-0005] Overlap check failed (1).
    u_passthrough.stage1_data\[146\]$_DFF_P_ (SDFHx3_ASAP7_75t_R) overlaps clkbuf_leaf_37_core_clk_regs (BUFx12_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

The same overlap is in the global route's database, so it comes from the
route stage, where the repairs legalize with the tree's cells held in place
(FIRM). The legalizer reported no failure there. The detailed route is
clean around it, but the database cannot be filled or finished as it
stands. No final database, GDS, timing ECO or sign-off run of this top
exists.

Cause and mend
--------------

The register was SDFHx2 in the tree stage's database and SDFHx3 in the
global route's, at the same place and still FIRM. The floorplan fixes every
pass-through flop in its cluster, the repair at global route sized this one
up in place, and the legalizer does not move a fixed cell, so the wider
cell stayed on the leaf buffer beside it.

The route stage now sets the 1,042 fixed pass-through flops to PLACED for
its repairs' legalization, fixes them again after it, and ends with a
placement check (commit 4616657). Replayed on this run's global route
database, the legalization moved the register by one site (0.054 um), left
the leaf buffer in place, and the check passed; the same check on the
database as it stands fails with DPL-0033.

What was not done
-----------------

The top was not built again from its global route with the mend, so no
final database, timing ECO or sign-off run of a top of this RTL exists.
The hold repair's long pass and the setup margin of 2.7 ps that it leaves
for the detailed route are open as well.
