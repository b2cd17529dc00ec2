Top: clock tree and global route
================================

The top ran from synthesis through global route at commit 4f7d33a with the
flow scripts of 930cf8d, on the engine views of row-place-3. Those views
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
the registers' spread. ``-balance_levels`` in the script is obsolete in
this version (CTS-0132) and did nothing.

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
