Engine: clock tree, routing and GDS
===================================

This run takes the placement of row-place-4 (commit 4fe68aa, RTL clean)
through the clock tree, global and detailed routing, fill and the final
report on five threads. The flow stages and their settings are in
``flow/cabac_row/layout.mk`` and ``route.mk``, and each stage is stamped as
the earlier ones are.

Clock tree
----------

The tree is built under ``core_clk`` by the stock builder with BUFx12 and
clock wires sized as M5. The root clock gate ``u_clock_gate`` and the 194
inferred gates are sinks of the free-running tree, and their gated nets get
trees of their own. The three SRAM clock pins are taken off ``core_clk``
before the build and hung on the nearest register leaf of the free-running
tree afterwards:

::

    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 539 sinks.
    [INFO CTS-0011]  Clock net "engine_clk_regs" for registers has 2792 sinks.
    [INFO FLW-0932] u_above.u_ram.u_macro/clk hung on clknet_leaf_0_core_clk_regs, driver 15.0 um away.
    [INFO FLW-0932] u_substream.u_ram.u_macro/clk hung on clknet_leaf_1_core_clk_regs, driver 8.5 um away.
    [INFO FLW-0932] u_syntax_fifo.u_ram.u_macro/clk hung on clknet_leaf_4_core_clk_regs, driver 7.3 um away.

The gated tree is the deeper one: root buffer, the gate, then five buffer
levels to its leaves. The builder balanced the free-running registers to it
with eight delay buffers on ``core_clk_regs`` (about 270 ps at SS). An SRAM
clock pin then lands within 50 ps of the registers on its leaf (the
substream buffer's at 502 ps against 550 ps for ``hold_valid``). The delay
chain tracks the gated branch at SS but not at FF, where the two branches
part by about 90 ps.

Insertion delay and skew after the tree and its repair (``make
cabac_row-timing STAGE=4_cts``, placement parasitics, clock wires as M5):

====== ================ ================ =====================================
corner earliest sink    latest sink      spread
====== ================ ================ =====================================
SS     417.1 ps         572.5 ps         155.4 ps (latest: substream SRAM)
FF     225.3 ps         310.4 ps         85.1 ps (latest: substream SRAM)
====== ================ ================ =====================================

The worst skew that OpenSTA reports between related pins is 450 ps at SS,
from the reset synchronizer's flop to the root gate's clock pin, which
stands near the root. These are estimates before routing.

The SDC is read again in the hook once the tree is built, so that the port
budgets count from the registers' mean arrival, and repair then runs at both
corners:

::

    worst slack max -492.36
    worst slack min -102.59
    [INFO RSZ-0051] Resized 832 instances: 70 up, 0 up match, 0 down, 762 VT
    [INFO RSZ-0046] Found 1509 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5179 hold buffers.
    Took 1724 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
    worst slack max -46.41
    worst slack min 9.65
    tns max -152.88

Setup repair reached +0.06 ps with 762 Vt swaps before legalization, and the
SLVT share rose from 0.2% to 1.9%. Hold took 5,179 buffers (+4.6% area),
most of them on scan shift paths between the two branches and on the input
ports of the south edge. That count is the tree's FF skew, and a tree whose
branches track across corners is the first thing to improve.

Global routing
--------------

Five attempts, each from the clock tree database:

======== ============================= ================================= =====================================
attempt  setting                       result                            where
======== ============================= ================================= =====================================
1a       platform derate 25%           stopped after 90 extra rounds,    x 80 to 100 um, y 0 to 10 um (the
                                       430 tiles, 924 tracks over        south-east corner)
1b       derate 10%                    stopped after 85 extra rounds,    the same corner
                                       18 to 20 tiles, 1 or 2 over
1c       derate 10%, clock root nets   routed with 42 tracks over, then  the same corner
         at normal spacing, routes     stopped in the incremental route
         kept with overflow            after the stage's repair_design
1d       as 1c, stage repair left out  GRT-0116 in the stage's last      the same corner
                                       incremental route, with nothing
                                       changed
1        as 1c, route run and written  routed with 47 tracks over        the same corner
         in the hook, which ends the
         stage
======== ============================= ================================= =====================================

::

    [INFO GRT-0096] Final congestion report:
    M2              325709        182175           55.93%             2 /  0 /  6
    M3              458954        277892           60.55%             0 /  1 /  7
    M4              337152         93916           27.86%             1 /  0 / 10
    M5              323179         55886           17.29%             0 /  2 / 19
    Total          1444994        609869           42.21%             3 /  3 / 42
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Attempt 1 ended at 47 tracks over (M2 5, M3 12, M4 19, M5 11) with
``worst slack max -104.96``, ``worst slack min -5.17`` and ``tns max
-13693.07`` at global-route parasitics.

The stock step's incremental routes take no ``-allow_congestion``, so any
overflow stops the stage at its end, after the repair or even with nothing
repaired (1d). The route is therefore run, reported and written in
``flow/cabac_row/route.tcl``, which ends the stage. Its pin access step (9
to 11 minutes on this block) is left to the detailed router.

The stage's own repair (repair_design, then repair_timing at global-route
parasitics) is left out: in 1c repair_design added 25 buffers on 14 slew
misses, and the incremental route that follows it had not ended after 12
minutes with the corner still over. Timing is repaired once, after the tree.

The engine uses 42% of its tracks, and M4 and M5 less than 30%. All of the
overflow lies in the 20 by 10 um corner where the south pins (clock,
above-row and snapshot, at two M5 tracks a pin between the straps), the
clock root with its delay chain and the port registers with their hold
buffers stand together. The SRAM pin channels and the east edge show no
overflow. The fix belongs in the floorplan: spread the south pins over more
of the south edge and keep a placement blockage off the corner, and shorten
the port registers' hold chains with a tree that balances at FF too.

Detailed routing
----------------

Detailed routing started from attempt 1 on five threads. Its pin access
took 9.5 minutes. In its first iteration the violations rose with the
routed share and the router grew past the 14 GB that this run may use, so
it was stopped there, 45 minutes in:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 6729 violations.
        elapsed time = 00:06:14, memory = 10327.07 (MB).
        Completing 90% with 19642 violations.
        elapsed time = 00:29:05, memory = 13558.57 (MB).
    Elapsed time: 44:59.49[h:]min:sec. ... Peak memory: 14451224KB.

No routed database, fill, GDS, views or sign-off run came out of this run.

=========================================== ================ ================
figure (SS unless noted)                    clock tree       global route
=========================================== ================ ================
setup WNS                                   -46.4 ps         -105.0 ps
setup TNS                                   -0.15 ns         -13.7 ns
hold WNS (SS and FF)                        +9.7 ps          -5.2 ps
overflow                                                     47 tracks
area after the tree, utilization            8,174 um2, 63%   8,174 um2, 63%
cells (logic, buffers, flops)               53,043           53,043
SLVT share                                  1.9%             1.9%
=========================================== ================ ================

The clock tree figures are at placement parasitics with clock wires as M5,
and the global route figures at global-route parasitics. Setup fell by
59 ps from the one to the other, which the stage's own repair would have
taken on had its incremental route allowed the overflow.

Next run
--------

* Floorplan: spread the south pins (clock, above-row, snapshot) over more
  of the south edge and keep a placement blockage off the south-east
  corner, to take the overflow out of global route.
* Clock tree: balance the free-running branch to the gated one at FF as
  well as SS (fewer delay buffers, the gated tree shallower), which takes
  most of the 5,179 hold buffers away with the corner's congestion.
* Detailed routing with fewer threads (memory grows with them), started
  only once global route has no overflow.
* The residual decoder's ``busy`` into the parser (row-place-4) is RTL.

``signoff run signoff/cabac_row.toml --early`` on the clock tree database
(``4_cts.odb``) passed its placement (taps), exceptions, constrained and sdc
checks (SIGNOFF PARTIAL, 4 passed).

Not checked: clock insertion and skew after routing, IR drop, DRC, LVS,
the views and every sign-off check.
