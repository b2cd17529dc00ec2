Top: clock tree and global route
================================

The top ran from synthesis through the clock tree at commit 4f7d33a with
the flow scripts of 930cf8d, on the engine views of row-place-3. The tree
builder also got ``-balance_levels``, which this version reports obsolete
(CTS-0132) and ignores; the committed script does not have it. Those views
come from the placed engine, so every figure at an engine pin is an
estimate, and the SRAMs have a typical-only model.

Placement (top-place-5)
-----------------------

The writer's requests now compare sums of registers, its ``covered``
counts are summed beside the arbiter, AW is issued only once the previous
AW has left its register (a cycle after AWREADY), and the store's write
select names the three write requests alone. The bench passed 16 of 16
items with the handoff at 14 cycles and 2.346 bins per cycle. Synthesis
gave 34,663 cells. Global placement again reached 0.1 at iteration 357 in
789 seconds.

::

    3_detailed_place.rpt:  tns max -93581.77
                           wns max -229.21
                           setup violation count 1070
                           hold violation count 3788

The worst groups (ideal clocks) are the writer's ``covered`` into
``write_address`` (-229.2 ps, 246 ends, depth 25), the reader's
``fetch_address`` (-209.4 ps, 396 ends), ``scan_in`` ports into the
engines' chains (-181 ps) and the store's ``u_west0_buffer`` count into
``wd_in`` (-159.7 ps, 36 ends, depth 11, 96 ps of wire over 265 um). No
path from ``word_valid`` reaches ``wd_in`` any more.

Clock tree
----------

The engine's slow view gives its clock pin a longest clock tree path of
11,547 ps and 337 fF of input capacitance: the placed engine has no tree,
and its arcs assume an ideal clock at the pin. The first tree on
top-place-4 (top-cts-1a) hung the four engine pins on leaf nets with the
top's registers:

::

    u_row0/core_clk slew 5527.206543
     322.00 2548.36 latency (core_clk registers)
       1930.0 2265.2 ^ u_row3/core_clk (cabac_row)

The repair then worked on misses of -1.8 ns and was stopped. The clock
script now reads the engine's insertion delay from its slow view. With a
built tree in the view, the builder balances the engines' pins with that
delay. Without one, as here, the engines are balanced at their pins and
each engine pin gets a BUFx24 of its own in the vertical arm beside it. The
two SRAM clock pins leave the net before the tree and then join the leaf
net of the nearest register on an ungated branch. After the tree the flow
SDC is read again, so that the port budgets count from the registers' mean
arrival, and timing is repaired.

::

    [INFO CTS-0028]  Total number of sinks: 1775.
    [INFO CTS-0019]  Total number of sinks after clustering: 186.
    [INFO FLW-0945] u_slice_reader.u_staging.u_macro clock joins clknet_leaf_46_core_clk, 56.6 um from its pin.
    [INFO FLW-0945] u_snapshot_store.u_sram.u_macro clock joins clknet_leaf_39_core_clk, 14.7 um from its pin.
    [INFO FLW-0946] u_row0 clock pin at 537.8 ps (slew 350.2 ps), its registers at 537.8 ps with the view's insertion delay.

========================================= ==================
clock arrival, SS, placement parasitics   top-cts-1
========================================= ==================
``core_clk`` registers                    315 to 728 ps
engine clock pins                         518 to 538 ps
engine pin slew                           333 to 350 ps
snapshot store SRAM, staging buffer SRAM  399 ps, 395 ps
``fabric_clk`` registers                  173 to 348 ps
========================================= ==================

The trunk runs from the north pin to the H-tree's root in the vertical arm
(sink region 187 by 161 um). The latest registers are the store's input
buffers behind their clock gates (``u_west0_buffer.entries``, 728 ps), the
earliest the buffer pointers on free branches. The engine pins sit inside
the registers' spread.

Repair after the tree (SS, placement parasitics):

================================= =============== ===============
figure                            before repair   after repair
================================= =============== ===============
setup WNS                         -506.8 ps       -3.1 ps
setup TNS                         -472.6 ns       -6.3 ps
hold WNS                          -228.3 ps       -3.0 ps
================================= =============== ===============

It inserted 3,097 hold buffers and 112 others, resized 1,534 cells (1,273
of them to SLVT) and took 1,439 seconds.

Global route
------------

The flow's global route stage (``make cabac_array-route``) did not finish.
The first run was stopped by a signal after pin access. The second, with
``SKIP_INCREMENTAL_REPAIR=1`` on the command line, was stopped by hand in
its fourth of 30 congestion iterations, to save time. The third, with that
setting, five congestion iterations and congestion allowed, was stopped by
hand after it had started disabling the tree's non-default rules, two
clock nets a round, five iterations each, without removing the overflow
(GRT-0273). The figures below come from a
session of our own on ``4_cts.odb``: the platform's layer adjustments, the
non-default rules taken off the 216 clock nets that had them, three extra
iterations with congestion allowed, no pin access step and no repair.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              417935        163615           39.15%             5 /  1 / 1886
    M4              443966        182286           41.06%             7 /  0 / 8306
    M6              796391        290337           36.46%            10 /  0 / 34120
    M7             1291708        216123           16.73%             1 /  7 / 921
    Total          3976798       1302339           32.75%            24 / 23 / 46223
    [WARNING GRT-0115] Global routing finished with congestion.

The overflow is not in the vertical arm. By region of the congested
gcells (overflow summed from the router's congestion report):

=================================== ======== ============= ===========
region                              gcells   horizontal    vertical
=================================== ======== ============= ===========
over the engines, y 150 to 175 um   3,585    10,125        254
over the engines, y 100 to 125 um   2,998    5,188         26
over the engines, y 125 to 150 um   1,607    1,594         1,211
over the engines, elsewhere         1,379    1,888         0
horizontal arm outside the spine    1,155    1,796         288
vertical arm, crossing band         75       125           84
vertical arm, store band            35       53            7
vertical arm, south end             3        3             0
=================================== ======== ============= ===========

Over the engines only M6 runs horizontally, and the router gives it three
tracks a gcell there. Of the 10,837 congested gcells, 7,216 carry repair
buffers' nets, 6,430 the engines' snapshot write buses
(``snapshot_wr_data``), 3,342 the shared snapshot read bus, 576 the
``ref_in`` bus, 565 the ``ref_out`` bus and 565 the pass-through stage 1. Those buses leave the engines along their
spine edges and the ``ref_*`` pins spread 50 um up the die edges, so they
run along the horizontal arm, which is 12 um tall, and spill over the
engines on M6 within about 35 um of it.

Crossing bands of the vertical arm (``crossings.rpt``): wires are route
guides on each horizontal layer across three vertical cut lines in the arm
(x 114, 128 and 142 um), tracks those not under supply wires or SRAM
obstructions at the cut. The worst cut of each band is given:

================ ======= ======= ======= =====================
band             M2      M4      M6      plan
================ ======= ======= ======= =====================
staging buffer   91.5%   22.4%   25.9%   under 70%
crossing band    96.9%   55.7%   44.4%   under 70%
snapshot store   no M2   no M4   41.4%   under 70%, M6 only
south end        42.8%   24.9%   13.4%
================ ======= ======= ======= =====================

M4 and M6, the layers the plan counts, stay under 70% in every band. M2
is full in the staging and crossing bands, but most of it is the cells'
own wiring in the arm, which crosses the cut lines as well, so M2 does not
measure the traffic across the arm.

Timing with global-route parasitics, without the non-default rules and
without repair: setup WNS -227.3 ps, TNS -21.1 ns, hold WNS -95.4 ps.
These come on top of a routing that still overflows, so they are not a
result to close against.

Open
----

* Overflow over the engines next to the horizontal arm (about 22,000 on
  M6). The snapshot write and read buses and the pass-through bus need
  either engine pins gathered at the inner corners, as the plan places
  them, or a taller horizontal arm; the ``ref_*`` pins also want to sit
  within the arm. Neither was tried here.
* The engine views have no clock tree, so the engine pins load the top's
  tree with 337 fF each and the figures at engine pins are estimates. With
  the routed engine's views, the clock script balances against the views'
  insertion delay instead and adds no drivers; that path has not run.
* The writer's ``covered`` into ``write_address`` path (-229.2 ps at
  placement) now takes its carry into the upper address bits from the
  register alone, since a burst never passes the next 256-byte boundary.
  The bench passed 16 of 16 items on that change (handoff 14 cycles, 2.346
  bins per cycle), but it has not been placed.
* The register spread (315 to 728 ps) comes from the gated branches of
  the store's input buffers.
* The staging SRAM's clock joins a leaf 56.6 um from its pin.
* One corner only (SS). Hold at the fast corner was not checked.
* ``make cabac_array-paths`` stops at the first group that starts at a
  port (STA-0511 in ``flow/common/paths.tcl``).
* Global route through the flow's stage, detailed routing, and sign-off
  timing were not run.
