Top: routed power grid ECO on the slew ECO's database
=====================================================

Sign-off failed the top of run top-route-15 on static IR drop, 5.91% on
VSS (41.3 mV, worst node in ``u_row3``) and 4.58% on VDD against 2.5%
(run top-signoff-6). We added supply metal to the routed database instead
of laying the top out again, because the M8 and M9 layers carry no signal
(``MAX_ROUTING_LAYER`` is M7).

Cause
-----

The drop analysis gives each engine its power (29.8 mW) as a current at
the middle of each of its M5 supply pins. Those pins are 0.12 um wide
(3.9 ohm/um), and the floorplan's mesh reaches them only where its M8
straps cross, every 25 um. In the solution of run top-signoff-6 the pin
segment of ``u_row3`` below its middle carried 0.49 mA over 17.1 um
(66 ohm), which alone is 32 mV of the 41.3 mV. The rest lies in the 1.6 um
M8 and M9 straps of the mesh between the bumps (up to 7.7 mA a segment
beside the bump points), and the cells at the west end of the horizontal
arm, about 50 um from the nearest VSS bump, read 25 to 27 mV.

Trials
------

Trial grids were added to copies of the slew ECO's database and analysed
with OpenROAD's ``analyze_power_grid`` from the same sources and instance
powers as run top-signoff-6. These are estimates for choosing the grid,
not sign-off figures.

==================================================================== ======== ========
added to the mesh                                                    VSS      VDD
==================================================================== ======== ========
nothing (top-signoff-6)                                              5.91%    4.58%
M8 pair at the middle of the engines, stacks onto their pins         4.37%    3.08%
M8 pairs every 25 um (engine middles) and at the engines' edges,
M9 pairs at half pitch, stacks onto the pins under each              3.07%    2.49%
as above with pairs inside the horizontal arm                        2.80%    2.42%
as above with every free M8 place filled                             2.27%    1.86%
as above, M9 pairs at each quarter pitch                             2.00%    1.77%
the same without any new stack                                       4.48%    3.77%
the same with stacks only where no routed M6 or M7 shape is near     2.02%    1.83%
==================================================================== ======== ========

The stacks matter most, and they pass through the top's M6 and M7
routing over the engines (about 11,000 wire pieces). A detailed route to
clear them would move signal wires on a top with 3.3 ps of setup to
spare, so a stack that meets a routed shape is left out.

The stage
---------

``make cabac_array-power-eco`` (``flow/cabac_array/power_eco.tcl``, commit
4b4583e) reads the mesh's strap width, gap and pitch from its M9 straps
and adds, for each rail, M9 pairs at each quarter of the pitch, an M8 pair
every 25 um whose ground strap's top edge is the middle of the lower
engines (it also covers the middle of the upper ones), and an M8 strap in
every other free place, 0.4 um from any M8 shape. V8 arrays join every new
strap to the other layer, V7 arrays drop onto the spine's M7 straps, and
M5-to-M8 stacks (the mesh's own vias) go onto every engine pin under each
new M8 strap. The router's own check then runs over each engine, and every
stack within 0.1 um of a marker comes out.

::

   [INFO FLW-0981] Mesh straps 1.600 um wide, 0.400 um apart, at a 25.000 um pitch.
   [INFO FLW-0982] VSS: 55 M8 and 32 M9 straps added.
   [INFO FLW-0983] VSS: 2772 V8 and 330 V7 arrays added.
   [INFO FLW-0983] VDD: 2772 V8 and 349 V7 arrays added.
   [INFO FLW-0984] 4066 stacks placed onto the engines' pins.
   [INFO FLW-0985] 1386 stacks meet a marker and are taken out, 2680 kept.

The router keeps its first copy of the design within a session, so the
check runs once, and sign-off's routing check, which reads the database
afresh, is the proof that the kept stacks clear every wire. The stage takes
about 8 minutes at four threads.

The first database failed sign-off's drc on 762 M6.AUX.3 markers ("M6 may
not bend", run top-signoff-7), all at new stacks. The two vias of a stack
have M6 pads of 46 by 522 nm and 54 by 500 nm, and their union has inner
corners. pdngen puts an M6 patch over the pads' bounding box on the mesh's
own stacks, and the stage now does the same (commit bbc2d27). The same
1,386 stacks came out on the second database.

Results
-------

=================================== ================= ==================
figure                              slew ECO          power grid ECO
                                    (top-signoff-6)   (top-signoff-8, -9)
=================================== ================= ==================
IR drop, VSS                        5.91% (41.3 mV)   1.93% (13.5 mV)
IR drop, VDD                        4.58% (32.1 mV)   1.78% (12.4 mV)
setup at SS                         +3.3 ps           +3.2 ps
hold at FF                          +7.5 ps           +7.5 ps
DRC and routing                     clean             clean
=================================== ================= ==================

No signal wire moved, and the new M8 metal above the M7 signal wires cost
0.1 ps of setup. The worst VSS node is now at the west end of the
horizontal arm, about 50 um from the nearest VSS bump, and the worst VDD
node in ``u_row3``. Run top-signoff-8 (full) passes every check but levels,
with size and goals open as before. Its levels check failed because the
engine's own run of the new engine GDS (row-signoff-12) had not finished,
and its power and IR drop ran without the engine's power (30.6 mW in all).
Run top-signoff-9 (``--only power,ir,levels``, after row-signoff-12)
passes all three, with 149.8 mW, of which 29.8 mW in each engine.
Flat timing on this database (run flat-4) reads setup -16.6 ps and hold
-12.6 ps at SS against -15.7 and -12.0 ps before (run flat-3).
