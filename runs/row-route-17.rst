Engine: the flow of row-eco-7 again on a new machine, and a wider routed repair
===============================================================================

The build folder was lost with the machine, so the engine was built again
from synthesis in an empty folder at commit 9f2700c (RTL of 86b30c5) at
eight threads, as a check that the flow repeats on the new machine and as a
trial of two routed-repair settings before the engine is built on mended
RTL.

Repeat of run row-route-15
--------------------------

Synthesis to detailed route gave the same figures as run row-route-15
to the hundredth of a ps, with the same repair counts:

::

   [INFO RSZ-0038] Inserted 47 buffers in 26 nets.
   [INFO RSZ-0032] Inserted 646 hold buffers.
   worst slack max 1.12
   worst slack min 10.15
   [INFO FLW-0990] Detailed route, extracted: setup -20.55 ps, hold -17.48 ps.

The detailed route was clean after 13 passes (42 minutes at eight threads,
17.6 GB). Synthesis to placement took about 20 minutes, the clock tree 16
and the global route 14.

Routed repair with a 10 ps hold margin
--------------------------------------

The fill stage ran with the routed repair's hold margin at 10 ps (5 ps in
row-eco-7) and the clock pin bar at 64 ps at the slow corner (70 ps in
row-eco-7). The bar caught five clock pins on two leaf nets, but not the
three ``u_substream.last_bytes`` pins that sign-off had read at 63.5 ps at
typical (run row-signoff-6). On the first route's extraction the flow reads
those three at 61.3 ps at the slow corner, against 70.8 ps at sign-off, and
ranks them eighth to tenth behind the syntax FIFO's pointer registers,
which sign-off passes.

::

   [INFO FLW-0996] 0 port buffers, 2 clock pin buffers.
   [INFO RSZ-0046] Found 455 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 657 hold buffers.
   [INFO FLW-0992] Routed repair: 669 cells new or resized, 52245 nets routed again.

The full reroute went from 26,424 violations to 29 in 14 passes and then
took 16 stubborn-tile passes to reach 4, against 13 passes to clean with the
345 hold buffers of row-eco-7. It was killed by the kernel's OOM killer in
the 17th stubborn pass at 22.5 GB, beside the mended engine's detailed
route (run row-route-18) and a mutant draw. It left no database past the
detailed route, and its hold after the reroute was not measured.

What follows
------------

* The clock pin bar is now 60 ps at the slow corner (commit 6a39e9f), which
  catches the ``last_bytes`` pins on the flow's own extraction, and the
  routed repair keeps 15 ps more hold uncertainty behind a new clock pin
  buffer, as the repair variant does.
* The hold margin of the routed repair stays at 5 ps for run row-route-18:
  with 10 ps the reroute had not converged after 68 minutes.
* Two engine detailed routes and a mutant draw do not fit in 47 GB at once.
