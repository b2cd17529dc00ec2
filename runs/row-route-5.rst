Engine: fewer hold buffers, alternating snapshot pins, M2 derated most
======================================================================

At the platform's derate the engine of row-route-4 overflowed by 1,047
tracks in its inner corner, and the detailed route of row-route-3 (at a 10%
derate) stalled near 31,000 violations. These runs look at three causes in
turn: the hold margin, the order of the snapshot pins and the share of the
global route that lands on M2. The RTL is that of row-route-2.

Hold margin
-----------

The tree step repaired hold to 10 ps beyond the 8 ps uncertainty. Of its
2,983 hold buffers, 500 sat on scan inputs and 225 on SRAM write data,
where a 10 ps margin turns small skews into repairs. With a margin of 3 ps
(run row-cts-5, same placement):

=========================== ============ ============
figure                      margin 10    margin 3
=========================== ============ ============
hold endpoints repaired     1,143        870
hold buffers                2,983        2,294
on scan inputs              500          233
on input port paths         817          569
setup after repair          +0.04 ps     +0.04 ps
hold after repair           +7.98 ps     -7.03 ps
=========================== ============ ============

The last few ps of hold are left to the routed database.

Layer derates
-------------

In the first pass of row-route-3's detailed route, 24,000 of 49,000
violations were on M2 and 13,000 on M3, while the global route had M2 at
63% and M3 at 71% of their tracks and M4 and M5 at 44% and 35%. Two global
routes were tried on row-route-4's tree database:

=============================== ========= ========= =========
derate M2 / M3 / M4 / M5        25% all   A         B
=============================== ========= ========= =========
values                          .25 each  .45/.35/  .40/.15/
                                          .15/.15   .10/.10
overflow                        791       2,683     318
M2 usage                        63%       69%       64%
M4 usage                        44%       51%       43%
=============================== ========= ========= =========

Route A also ran pin access first, which the flow's route hook does not,
so only B compares directly. A takes too much from M3, which the corner
needs. B is now the flow's setting.

Snapshot pin order
------------------

Sorted by name, the 256 read data pins took the lower half of the 80 um
snapshot span and the write data pins the upper half. The read bus's port
registers, their hold buffers and its fan-out into the context table then
filled the 40 um next to the corner, and the upper half stayed below
capacity. The read and write data bits now alternate along the span
(commit fca2f81 on the engine branch).

================================= ============ ============
figure                            by name      alternating
run                               row-route-5  row-route-6
================================= ============ ============
hold buffers after the tree       2,294        3,234
on input port paths               569          1,134
setup after the tree              +0.04 ps     +0.09 ps
hold after the tree               -7.03 ps     +1.17 ps
global route overflow (25% all)   361          not run
global route overflow (B)         not run      165
wirelength at global route        519,503 um   473,919 um
overflow after repair, re-route   830          224
setup after repair, re-route      -319.65 ps   -694.17 ps
================================= ============ ============

The overflow left is within 16 um of the corner (x 80 to 96 um, y 0 to
29 um). The alternating order doubled the hold buffers on input port
paths, for a reason not yet found. After repair and the second global
route, the worst setup paths are the snapshot write data outputs: their
port registers stand far from the pins, and the flop's output net carries
52 fF with an 852 ps slew at the slow corner. Output port registers are
not yet placed beside their pins.

Detailed route
--------------

Run row-route-6 takes the alternating engine through detailed routing. A
full route (up to 64 passes) would not have ended in the time available at
about 20 to 40 minutes a pass, so the route was run with
``DETAILED_ROUTE_END_ITERATION=4`` on the command line, which stopped it
after five passes. The committed flow leaves that setting at the
platform's default. At 10 threads:

=========== ============ ============ ============ ============ ============
pass        0            1            2            3            4
=========== ============ ============ ============ ============ ============
violations  31,801       16,297       14,993       9,996        9,261
minutes     18.5         about 20     about 20     39.8         34.3
=========== ============ ============ ============ ============ ============

In row-route-3 the first pass found 49,172 and the third still 31,148. What
remains after the fifth pass, by layer:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    440      0    343      0
   EOL                  0    244      0    314      0    224      0     91
   Metal Spacing       16    188      0    409      0    142      0     93
   Recheck              1     10      0     12      0      7      0      1
   Short                0    823     89    877     28    728     38    132
   eolKeepOut           0   1002      0   1028      0   1570      0    411

The route is dirty: 2,715 shorts and as many spacing and end-of-line
faults remain, the pass-to-pass gain had fallen to 7%, and no repair ran on
the routed database. It is kept as the engine's first routed database, so
that its GDS, abstract and sign-off run exist and show what else fails.
