Top: first floorplan and placement
==================================

The top was taken through the flow with the engine's views written from the
engine's first placed database (row-place-1a in the table of runs), slow and
fast in separate sessions. The views carry ideal clocks,
so every top figure that involves an engine pin is an estimate.

With engines of 100.008 by 130.968 um, the die is 256.008 by 281.88 um: the
vertical arm is 55.992 um wide and the horizontal arm 11.976 um, and the
die-edge channels at north and south are 3.984 um. Engine origins sit on the
0.048 um track grid, and the engine's height is half a pitch off that grid,
so the pins of all four orientations land on the top's M4 and M5 tracks.

::

    [INFO FLW-0930] Vertical arm 100.008 to 156.000 um, horizontal arm 134.952 to 146.928 um.
    [INFO FLW-0932] Crossing band 64.94 um, store back channel 9.74 um, staging back channel 8.50 um.

Three placement attempts failed before the run below.

* The pass-through stages were first held at the ends of the horizontal arm
  by two fences (``dbRegion`` groups). The global placer counted 3,167 um2 of
  fixed instances against each 439 um2 fence, whatever the fence's box, and
  diverged (``GPL-0019 Utilization: -6.268 %``, then ``GPL-0305``). The 1,042
  stage flops are now put in rows by our own script after the taps, in the
  order of their pins, and fixed.
* The placer's routability mode then found the spine congested (``Total
  routing overflow: 1925.7306``, 5.2% of its tiles) and inflated cells until
  the overflow rose from 0.34 to 0.91 and the wirelength grew tenfold. The
  top now places without that mode, and congestion is left to global route.
* Detailed placement then refused the 1,042 fixed stage flops, which our
  script had abutted: the flow pads every cell by a site on each side
  (``Overlap check failed (267)``, ``Padding check failed (267)``, then
  ``DPL-0033``). The script now keeps two sites between them and off the
  taps.

The fourth run reached detailed placement with every stage flop in place:

::

    3_detailed_place.rpt:  tns max -418434.56
                           wns max -542.65
    Design area 61631 um^2 86% utilization.
    [WARNING GPL-0999] Revert to iter:  334 overflow: 0.222 HPWL: 601063097

========================================= ==================
figure (detailed placement, SS, flow SDC) run of record
========================================= ==================
setup WNS, TNS                            -542.7 ps, -418 ns
failing endpoints                         1,917
hold WNS (ideal clocks, before repair)    -301.8 ps
cell density outside the macros           38.1%
SLVT share                                1.1%
chains                                    4 x 2,031 core, 431 fabric
========================================= ==================

The worst groups of paths, all in the top's own RTL:

========= ========= ===== ============================================================
slack     endpoints depth path
========= ========= ===== ============================================================
-542.7 ps 263       24    store ``pending_word`` to the store SRAM's ``wd_in``
-512.1 ps 327       24    store ``pending_word`` to ``u_snapshot_store.read_data``
-466.0 ps 4         27    store ``pending_word`` to ``u_west0_buffer.read_pointer``
-380.2 ps 11        26    store ``pending_word`` to ``u_back_merge`` buffer counts
-299.8 ps 220       24    writer ``queued`` to writer ``write_address``
-213.1 ps 877       23    reader ``fetch_address`` to reader ``ar_queue``
========= ========= ===== ============================================================

The store's arbiter and write mux and the reader's and writer's address
arithmetic need pipelining by their owners. An earlier run of the same RTL
also showed a fabric-to-core crossing, ``u_bridge.core_address`` to
``u_scoreboard.command_valid``, at -555 ps against its 1,111 ps bound, so the
crossing data goes through logic before its core register.

The floorplan check passes on this database except for the two SRAM pin
channels, where the placer put 136 and 138 cells into the soft blockages
(in the third run the horizontal arm's soft blockages also took 146 and 120). In the engine the
same blockages stayed clear, and the difference has not been found. A hard
blockage on the pin channels, with the hold buffers placed outside it, is
the next thing to try.

The top's own logic is about three times the plan's 12,000 cells (35,931
cells with the six macros after synthesis, 8,593 of them flops), which the
plan's Size section also records. At 56 um the spine holds it at 46% of its
free area.

Not checked here: global routing of the spine, which the placer's estimate
already marks as the risk, the clock tree and the balance of the top's
registers against the engines' insertion delay.
