Engine: first build on the mended RTL
=====================================

The engine was built from synthesis in an empty folder at commit 9dda2fe,
whose engine RTL holds the five mends of commit caefe2a (faulted-row
records, lag pulse, decoder start, ERROR column), at eight threads. The
flow was that of run row-route-17 with the clock pin bar at 60 ps at the
slow corner in both the route stage and the routed repair (commit
6a39e9f). The RTL of this run is not the RTL of the landing commit, which
adds the output packer's record mends.

Synthesis and route stage
-------------------------

Synthesis gave 47,335 cells (46,991 on the RTL of 86b30c5). At the route
stage the 60 ps bar caught 21 register clock pins on three leaf nets, none
of them the ``last_bytes`` pins, and each net got a clock pin buffer:

::

   [INFO FLW-0995] u_substream.read_pointer[2]$_SDFFE_PN0P_/CLK: clock slew 64.0 ps on clknet_leaf_0_core_clk_regs.
   [INFO FLW-0996] 5 port buffers, 3 clock pin buffers.
   [INFO RSZ-0046] Found 539 endpoints with hold violations.
   ...  -4.506 | -14.132 | u_syntax_fifo.read_pointer[6]$_SDFFE_PN0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1 hold buffers.

The hold repair stalled at -4.5 ps on the scan input of a register behind
one of the new clock pin buffers and, with RSZ-0064, kept a single buffer,
where run row-route-17 put in 646. The top's run top-route-13 stopped the
same way (4 hold buffers) with one clock pin buffer in. Setup was repaired
to +5.2 ps on the estimate.

Detailed route
--------------

::

   24480 8014 6851 1677 1107 823 708 635 600 454 371 352 214 ... 19 9 10 6 6 5 5 5 5 5 5 5

The detailed route went down to 5 violations by its 37th pass and stayed
there, about 1.5 minutes a pass, where run row-route-17 was clean after 13.
It was stopped by hand in its 47th pass, after 10 passes at 5 violations,
because it was not converging and the passes had slowed to 3 minutes
beside a CI run. It left no database past the global route, so the routed
repair with the 60 ps clock pin bar was not reached, and the ``last_bytes``
clock pins were not seen on it.

What follows
------------

* The clock pin bar goes back to 70 ps before the global route and stays at
  60 ps in the routed repair, where the repair keeps 15 ps more hold
  uncertainty behind a new clock pin buffer.
* The engine has to be built again on the RTL of the landing commit, then
  the top on its views, and both signed off.
