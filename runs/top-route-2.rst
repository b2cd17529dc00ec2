Top: global route studies on placed engine views
================================================

Three global routes of the top, each on a placement of the top (commit
81a96d9 top RTL and settings) built on abstract and timing views written
from a placed engine, decided the engine's pin plan and the top's route
settings. The views carry the engine's outline and pins, which are final
once the engine's floorplan is, so the congestion figures hold for the
routed engine too. Each route ran five extra iterations with congestion
allowed, and the overflow was summed by region from the router's
congestion report.

Router capacity over the engines
--------------------------------

The first route overflowed by 27,336, almost all of it horizontal and over
the engines. The router's own resource table showed M6 with about half the
resources of M7, which has the same pitch:

::

    M6         Horizontal    1153227        828921          28.12%
    M7         Vertical      2001441       1349806          32.56%

With the four engine instances deleted from a copy of the database, M6 came
to 1,971,286, and with every supply wire deleted instead it stayed at
1,234,786. The engines' abstracts have no M6 shape, nor does the grid over
them (0.4 um2 of M6 in an 80 by 20 um window over ``u_row0``), so the router
counts about half of the M6 tracks over a hardened engine as taken. Over the
engines M6 is the only horizontal layer, so ``flow/cabac_array/route.tcl``
gives M6 its full count and the other layers keep the platform's 25%. With
that alone the overflow fell to 9,958.

Engine pins
-----------

What remained lay over the engines within about 30 um of the vertical arm,
on both sides, at y 100 to 200 um. Its nets were the snapshot write and read
buses, repair buffers on them and the pass-through bus. The snapshot pins
then stood on the engines' south edges, spread over 67 um from the inner
corner, so every snapshot wire crossed the engine's last 30 um on M6 to
reach the arm. A cut 10 um inside the engine, 100 um tall, offers about 875
M6 tracks at the router's count and the horizontal arm about 620, against
about 1,500 wires.

The snapshot pins moved to the east edge (master orientation) at the inner
corner, on every other M4 track for 53 um, and the pass-through pins to the
M4 and M6 tracks of the horizontal arm (436 of 521) with the rest on M6
just beyond it:

=========================================== ========== ========== =========
route                                       overflow   M6         M6 usage
=========================================== ========== ========== =========
2a: pins on the south edge, M6 derated 25%  27,336     21,415     34.4%
2b: as 2a, M6 at its full count             9,958      8,134      27.2%
2: snapshot pins east, ref pins in the arm  815        650        16.1%
=========================================== ========== ========== =========

In run 2 the overflow left is spread thin: 20 to 60 at the die edges beside
the pass-through pins, a row of single tracks at y 125 to 132 um, and about
60 below the store. The vertical arm and the horizontal arm between the
clusters are clear.

Not checked: timing (no clock tree in these runs), detailed routing, and
whether the router's halving of M6 over a macro reflects a rule that the
detailed router also applies.
