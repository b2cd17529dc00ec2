Engine: clock nets re-routed by the repair at global route
==========================================================

Run row-route-10 stopped with hold at -214.6 ps after its repair at
global route, where the tree had left +2.8 ps. This record traces that
step on the tree database of row-cts-8, and then takes the engine with the
merged RTL (commit a3fbf8c, workload 2.998 bins per cycle) through a new
tree (row-cts-9) and route (row-route-11).

Trace on the tree of row-cts-8
------------------------------

The route hook's steps were run one at a time on the tree database, and
after each one the mean register arrival, the arrival at the reference
register of the port budgets (``u_control.bins_row[23]``) and at a
snapshot read data port register were read at the slow corner:

=========================== ========== =========== ============== ============ ===========
step                        mean       reference   port register  worst setup  worst hold
=========================== ========== =========== ============== ============ ===========
placement estimates         522.7 ps   521.8 ps    506.8 ps       -15.38 ps    -25.41 ps
first global route          538.1 ps   534.8 ps    548.0 ps       -374.88 ps   -48.08 ps
repair_design, legalization 540.7 ps   534.8 ps    786.3 ps       -432.57 ps   -260.23 ps
=========================== ========== =========== ============== ============ ===========

The port register's clock came 240 ps late after the legalization. Its
path shows where:

::

   12   73.6   52.5   55.3  488.5 ^ clkbuf_2_1__f_core_clk_regs/Y (BUFx12_ASAP7_75t_R)
   14   11.6   49.5  343.2  831.7 ^ clkbuf_leaf_40_core_clk_regs/Y (BUFx12_ASAP7_75t_R)

The net below ``clkbuf_2_1__f_core_clk_regs`` drives twelve leaf buffers
of the free-running branch along the east edge. The legalization moved
21 clock tree cells by 0.5 to 2.4 um, two of them leaf buffers on this
net, so the incremental route routed the net again through the congested
tiles, and its load went to 73.6 fF. The hook now sets every clock tree
cell (each cell that drives a clock net, and the tree's dummy loads) to
FIRM before the first repair and back to PLACED after the last
legalization (commit e6da46d).

The first global route already lengthens the clock nets near the corner
and the SRAM pin channels. Two nets of the fifth level, read with
``report_wire_length``:

=====================================  ============  ============  ========  ===========
net                                    wire, placed  wire, routed  length    pins within
=====================================  ============  ============  ========  ===========
``clknet_5_10__leaf_engine_clk_regs``  10.1 fF       31.9 fF       218.3 um  26 by 26 um
``clknet_5_29__leaf_engine_clk_regs``  8.7 fF        26.4 fF       171.0 um  28 by 26 um
=====================================  ============  ============  ========  ===========

The platform routes clock nets on M4 and M5. Allowing M3 as well
(a study on the same database) shortened the first net to 149.3 um and
took the worst hold after the first route from -48.08 to -29.70 ps, with
setup unchanged (-373.50 ps), but the congestion report grew from 167 to
202 tiles, so the layers were left as they are.


Tree of the merged RTL (run row-cts-9)
--------------------------------------

The merged RTL synthesized to 46,404 cells and placed at 59% utilization.
After the tree the free-running branch lost one stage (36.4 to 11.0 ps
after the mean at the slow corner), and after repair setup read +0.11 ps
and hold +1.73 ps with 1,934 hold buffers. The 846 port registers stood
10.4 ps after the mean on average but 78.9 ps at worst (41.8 ps at the fast
corner), against 43.0 ps in row-cts-8 and 55.5 ps allowed. The late ones
are the 32 above-row serve data registers, 71 ps after the mean, and the
64 syntax data registers, 38 ps after it: each bank sits behind a clock
gate mapped from its register enable, and the tree builder balances the
subtree below each gate on its own.

The tree hook now moves the clock pin of such a gate up the tree, one
stage at a time, while its worst port register comes nearer the mean
(commit c02692e). On the same placement (run row-cts-10, flow of c02692e):

::

   [INFO FLW-0984] Clock gate _84156_ moved up to delaynet_16_core_clk: its 32 port registers 50.1 to 4.5 ps after the mean, worst 50.5 to 4.8 ps.
   [INFO FLW-0984] Clock gate _84262_ moved up to delaynet_24_core_clk: its 64 port registers 33.8 to -9.5 ps after the mean, worst 34.1 to -9.9 ps.
   [INFO FLW-0983] 846 port registers: mean 4.6 ps (fast 1.9), worst 27.4 ps (fast 11.8) from the mean of every register.

Setup then read +0.11 ps and hold +2.59 ps after repair, with 1,965 hold
buffers. The route below was already running on the tree of row-cts-9.

Global route (run row-route-11)
-------------------------------

With the clock tree cells held through the repairs' legalizations, on the
tree of row-cts-9:

============================ ============ ============ =============
step                         overflow     worst setup  worst hold
============================ ============ ============ =============
first global route           112          -306.32 ps   -21.61 ps
setup and hold repair                     -96.32 ps    +0.56 ps
after the last legalization               -328.44 ps   -3.39 ps
============================ ============ ============ =============

The first route overflowed by 112 tracks (185 in row-route-10), M4 48,
M2 27, M5 19 and M3 18. Hold no longer moves with the clock, but setup lost
232 ps again in the last legalization, which moved cells up to 29.9 um to
make room for the hold buffers, and in the incremental route after it. The
same database, with parasitics estimated from the route guides written by
the stage instead of the router's own routes, read +20.88 ps of setup and
-55.25 ps of hold. The global-route figures are not trusted further than
that, and the detailed route decides.

Global route on the tree of row-cts-10 (run row-route-12)
---------------------------------------------------------

The same route hook on the tree with the clock gates moved up, in a build
of its own while the detailed route below ran:

============================ ============ ============ =============
step                         overflow     worst setup  worst hold
============================ ============ ============ =============
first global route           112          -192.50 ps   -18.86 ps
setup and hold repair                     +0.004 ps    +3.00 ps
after the last legalization               -455.34 ps   +0.09 ps
============================ ============ ============ =============

Setup repair met the target this time (1,176 endpoints, 577 cells resized,
40 buffers inserted), and hold took 243 buffers. The legalization of those
buffers moved cells up to 31.4 um, and with the incremental route after
it setup lost 455 ps. That step, which also cost 232 ps in row-route-11,
is the next to trace. No detailed route was run on this database.

Detailed route
--------------

The detailed route ran at eight threads and did not converge:

====== ============ ========== ======= ==============================
pass   violations   elapsed    shorts  end-of-line keep-out (M2, M3, M4)
====== ============ ========== ======= ==============================
0      40,479       23 min     8,252   9,372, 3,422, 3,877
1      25,270       26 min     6,396   3,639, 2,849, 4,008
2      24,484       23 min     6,240   3,645, 2,603, 4,019
3      18,232       55 min     5,357   1,977, 2,005, 3,273
====== ============ ========== ======= ==============================

The detailed route of row-route-6 (an older flow, 224 tracks of overflow)
went 31,801, 16,297, 14,993, 9,996 and 9,261 over its first five passes,
so the smaller global-route overflow did not make this route easier. It
was stopped in its fifth pass at the end of the session, before it wrote
a database. The end-of-line keep-out rule on M2 to M4 and the shorts on
the same layers are what it cannot clear. Where they lie was not read,
because the router writes its violation report only when it ends.

Not run in this pass: the routed repair, the finishing stage, the views
and the sign-off run.
