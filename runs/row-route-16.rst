Engine: routed repair with wider margins, stopped in its reroute
================================================================

The engine's route and fill stages were run again from the tree of run
row-cts-14 on the flow of commit 58cbd5a, at eight threads, to close what
sign-off had left open on the database of run row-eco-7: hold -5.19 ps at
FF, three pins over the slew limit at SS and the clock pins of the three
``u_substream.last_bytes`` registers at 63.5 ps of slew at typical. The
routed repair now keeps 15 ps of hold in place of 5, and 15% of slew and
capacitance, and the clock pin buffers take register clock pins over
58 ps at the slow corner in place of 70.

Route stage (run row-route-16)
------------------------------

On the placement estimate, 23 register clock pins on three leaf nets read
over 58 ps, and each net got a clock pin buffer. The ``last_bytes``
registers were not among them: their gated leaf net read under the bar
here, as it did on the extracted first route, and it is the reroute that
takes them to 70 ps.

::

   [INFO FLW-0996] 3 port buffers, 3 clock pin buffers.
   worst slack max -227.16      (first route)
   worst slack min -35.04
   worst slack max 6.70         (after repair)
   worst slack min 10.57

The repair at global route swapped 446 cells to SLVT, put in 37 slew and
630 hold buffers, and the detailed route was clean after 9 passes
(22,019 to 0 violations). Extracted, it read setup -5.55 ps and hold
-16.54 ps.

Routed repair
-------------

::

   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 20 nets.
   [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
   [INFO RSZ-0032] Inserted 870 hold buffers.
   [INFO FLW-0992] Routed repair: 898 cells new or resized, 51999 nets routed again.

With 15 ps of hold margin the repair put in 870 hold buffers, against 345
with 5 ps (run row-eco-6). The full global route again had no overflow,
but the detailed route that followed went from 27,560 violations to 3 in
about 25 passes and then stayed at 3 shorts on M4 for 17 more, about
3.5 minutes a pass. It was stopped in its 43rd pass, because its 17 GB
beside the top's detailed route (22 GB and rising) left the machine a few
GB from running out of memory, which had already killed run top-eco-1.
The run left no database past the route stage.

What follows
------------

* The routed repair's full reroute does not scale with the hold buffers.
  Hold has to be won before the first detailed route (a larger hold
  margin at global route, where this route lost 27 ps against the
  estimate as run row-route-15 did), or the repair's new cells routed
  alone, with the wires of the nets that they touch destroyed.
* The ``last_bytes`` clock pins sit 22 um from their leaf buffer on a net
  routed on M2 and M3. A slew bar on estimated or first-route parasitics
  does not catch them, so the buffer has to be chosen by distance or the
  net routed on M4 and M5.
