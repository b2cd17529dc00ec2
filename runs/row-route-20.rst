Engine: the landed RTL laid out, with a gated subtree swapped for hold
======================================================================

We built the engine from synthesis to its final database on the RTL of
89eac49 (all ten mends) with the flow of 3fbd11e, at eight threads, in a
build folder of its own (run row-route-20). The routed timing ECO of that
flow left hold short at the fast corner (run row-eco-9). A second ECO that
put in hold buffers and routed only their nets stopped in the detailed
router (run row-hold-1). A new step of the timing ECO, which swaps a whole
gated clock subtree to SLVT, met hold with every wire kept (run
row-eco-10, commit 61fee62).

Synthesis to the final database (run row-route-20)
--------------------------------------------------

Synthesis gave 47,539 cells. The tree stage took one stage out of the
free-running branch (26.3 ps after the mean of every register, then 1.1 ps)
and put in 1,661 hold buffers. The route stage put in 3 port buffers and
583 hold buffers, and the global route had no overflow (44.5% of the
resources used).

::

   22238 6054 5297 489 106 23 5 0             (detailed route, 39 min)
   [INFO FLW-0990] Detailed route, extracted: setup -29.15 ps, hold -7.28 ps.
   [INFO FLW-0996] 0 port buffers, 7 clock pin buffers.
   [INFO RSZ-0032] Inserted 211 hold buffers.
   22141 5715 5046 362 66 1 0                  (reroute of every net, 41 min)
   [INFO FLW-0990] Routed repair, extracted: setup 0.48 ps, hold -17.35 ps.

Both routes were clean, after 8 and 7 passes. The routed repair buffered
the clock pins of 44 registers of the substream buffer, whose gated leaves
read 80 to 144 ps of slew on the routed wires.

Routed timing ECO of 3fbd11e (run row-eco-9)
--------------------------------------------

::

   [INFO FLW-0962] delaybuf_23_core_clk to SLVT: -6.7 ps (fast -1.8) after the mean.
   [INFO FLW-0959] delaybuf_24_core_clk kept its threshold: hold -192.80 ps in all, setup 9.84 ps with SLVT.
   [INFO FLW-0960] Routed ECO, fast: setup 208.54 ps, hold -24.14 ps.
   [INFO FLW-0960] Routed ECO, typical: setup 141.48 ps, hold -16.06 ps.

Fourteen endpoints missed hold at the fast corner, 13 of them substream
buffer registers (``hold_data[32]`` to ``[46]``, ``hold_bytes[0]`` to
``[2]``) fed by the substream port registers. Their capture clock runs
through the clock gate ``_86313_``, two levels of buffers and a clock pin
buffer whose input wire is long. At the fast corner it arrived 92 ps after
the launching register's clock, which comes down the free-running branch's
chain of cells. The leaf loop of the ECO never tried those leaves, because
it looked the endpoints' instances up by their names without backslashes,
and every name with brackets was then not found.

Hold buffers with their nets routed again (run row-hold-1)
----------------------------------------------------------

A stage of its own put 72 hold buffers in on the final database (6 ps
margin) and routed only the 134 nets on them, each in the box of its pins.
The detailed router stopped in its first pass, twice, on a context table
register far from every new buffer:

::

   [ERROR DRT-1231] Pin u_bin_engine.u_table.g_read\[3\].column\[40\]$_DFFE_PP_/SE does not have access point

A free site on either side of each new buffer did not change it. The new
buffers all stood 60 um or more from that register, so the cause lies in
the router's handling of the kept wires. We did not find it, and the stage
was not kept.

Gated subtree to SLVT (run row-eco-10)
--------------------------------------

The ECO now swaps every buffer of a gated subtree to SLVT with its clock
gate, when one of its registers misses hold, so that the subtree's
registers keep their skew among themselves. The same rule as for a leaf
decides: the swap stays only if the sum of the hold misses shrinks and
setup at the slow corner stays met. The swap of the engine's own clock gate
was tried and undone.

::

   [INFO FLW-0958] Subtree of _86313_ to SLVT, 14 cells: hold -0.94 ps, -0.94 ps in all.
   [INFO FLW-0957] Subtree of u_clock_gate.u_cell kept its threshold: hold -32691.92 ps in all with SLVT.
   [INFO FLW-0968] clkbuf_leaf_176_engine_clk_regs to SLVT: hold 1.29 ps, 0.00 ps in all.

=========================== ================ ============ =============
figure (flow, extracted)    final database   row-eco-9    row-eco-10
=========================== ================ ============ =============
setup at slow               +0.48 ps         +9.84 ps     +9.84 ps
hold at slow                +1.35 ps         +3.90 ps     +25.46 ps
hold at fast                -17.35 ps        -24.14 ps    +1.29 ps
hold at typical             -3.69 ps         -16.06 ps    +11.77 ps
nets over the slew limit    3                0            0
=========================== ================ ============ =============

The hold margin left at the fast corner is 1.3 ps, on the scan input of
``u_control.snapshot_wr_data[46]``.

Sign-off (run row-signoff-10)
-----------------------------

The full run with ``--record`` on the ECO's database took 74 minutes at six
threads and ended in SIGNOFF PASS with 27 checks passing.

::

   setup_slack_func_SS_ns 0.009838    hold_slack_func_FF_ns 0.001293
   hold_slack_func_TT_ns 0.011771     hold_slack_func_SS_ns 0.023448
   port_skew_ns 0.0336                clock_slew_ps 42.68
   ir_drop_pct 0.298                  logic_cells 42394
   SIGNOFF PASS cabac_row: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

What was not checked
--------------------

The hold margin at the fast corner is 1.3 ps. The SRAM arcs have a typical
view only, so hold on their pins is an estimate at the other corners.
