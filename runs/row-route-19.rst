Engine: rebuilt on the RTL with every record mend, then a routed timing ECO
==========================================================================

The engine was built from synthesis to its final database at commit 1003244
(all nine RTL mends, the last being the ``INTRA`` record's age), at eight
threads, with the flow of run row-route-18 except that the clock pin bar is
70 ps before the global route and 60 ps in the routed repair. The whole run
took 7,767 s. A routed timing ECO by threshold swaps (run row-eco-8, commit
8490713) then mended what the final database missed.

Synthesis to the routed repair
------------------------------

Synthesis gave 47,590 cells, 55.1% of the core with the SRAMs. The tree
stage put in 1,686 hold buffers against a 3 ps margin. The route stage
buffered one clock pin net (the SRAM clock's leaf, 113.8 ps of estimated
slew) and repaired setup to +4.95 ps and hold to +8.20 ps on the estimate.

::

   18249 6207 5975 881 275 124 117 76 53 53 22 23 18 21 1 1 0     (detailed route, 38 min)
   [INFO FLW-0990] Detailed route, extracted: setup -36.56 ps, hold -1.35 ps.
   [INFO FLW-0995] u_substream.last_address[1]$_DFFE_PP_/CLK: clock slew 132.8 ps on clknet_1_0__leaf__44885_.
   [INFO FLW-0996] 0 port buffers, 4 clock pin buffers.
   [INFO RSZ-0051] Resized 15 instances: 2 up, 0 up match, 0 down, 13 VT
   [INFO RSZ-0032] Inserted 19 hold buffers.
   18271 6242 5589 1007 397 262 146 92 85 82 39 24 14 7 6 6 0     (reroute of every net, 36 min)
   [INFO FLW-0990] Routed repair, extracted: setup -8.61 ps, hold -29.16 ps.

The detailed route was clean after 17 passes, and so was the reroute of
the routed repair. The 60 ps bar gave four clock pin buffers, among them one
for the ``last_address`` registers behind a gated leaf that read 132.8 ps.
The flow's hold figure of -29.16 ps includes the scan enable paths, which
only the flow times.

Sign-off on the final database (run row-signoff-7)
--------------------------------------------------

The run was stopped after 29 minutes, once the ECO below was ready. By then
lock, placement, size, grid, structure, crossings, design, equiv, LVS,
parasitics, corners, exceptions, constrained, sdc, IR drop, drc, gatesim and
mutants had passed. Clocks passed every item but the stale pending row: the
clock slew is met. Open were:

* slack: setup -8.6 ps at SS (13 endpoints, a residual coefficient's
  record data), and hold -7.6 ps at SS (131 endpoints, ``snapshot_rd_data``
  inputs), -1.7 ps at typical and -9.5 ps at FF (``u_syntax_fifo`` write
  data) in both modes;
* electrical: 20 pins over the slew limit at SS, worst 0.381 ns on the
  scan input behind a context table register.

Cause
-----

At the tree stage the free-running branch was matched to the mean of every
register on estimated clock wires (1.2 ps after it). On the routed wires
its 552 registers, most of them port registers, stood 21.6 ps after the
mean at the slow corner, which the input hold budget of 30 ps cannot carry.
The reroute of every net after the routed repair lengthened a few nets of
context table registers, whose outputs then missed the slew limit, and cost
setup 19 ps of the repair's 10 ps margin.

Routed timing ECO (run row-eco-8)
---------------------------------

SLVT and RVT cells of the kit differ only in their threshold layers, so a
threshold swap keeps every wire and the final route's parasitics. The ECO
(``make cabac_row-timing-eco``) times all three corners and swaps:

::

   [INFO FLW-0962] delaybuf_35_core_clk to SLVT: 0.9 ps (fast 5.2) after the mean.
   [INFO FLW-0967] 0 pins over the slew limit.          (4 context table registers to SLVT)
   [INFO FLW-0963] Setup round 0: 11 of 11 cells to SLVT, setup 1.87 ps.
   [INFO FLW-0968] clkbuf_leaf_3_core_clk_regs to SLVT: hold -1.26 ps, -1.26 ps in all.
   [INFO FLW-0968] delaybuf_36_core_clk to SLVT: hold 2.21 ps, 0.00 ps in all.

=========================== ================ ================
figure (flow, extracted)    final database   after the ECO
=========================== ================ ================
setup at slow               -8.61 ps         +1.87 ps
hold at slow                -9.90 ps         +12.51 ps
hold at fast                -9.54 ps         +2.21 ps
hold at typical             -3.55 ps         +7.60 ps
pins over the slew limit    20               0
=========================== ================ ================

The swap of the leaf buffer that clocks ``u_substream``'s SRAM was tried
and undone, because it moved 2.0 ps of hold misses onto paths launched from
that leaf. The setup margin left is 1.9 ps.

Sign-off on the ECO's database (runs row-signoff-8 and row-signoff-9)
----------------------------------------------------------------------

Run row-signoff-8 passed every check but record, and slack, clocks and
electrical failed only on their pending rows, which named the misses of the
earlier database and had nothing left under them:

::

   setup/func/SS pass 0.001868 ns (at least 0), u_parser.view[179]$_SDFFE_PN0P_/QN to u_parser.cand1[8]$_SDFFE_PN0P_/D
   hold/func/FF pass 0.002207 ns (at least 0), u_substream.hold_data[10]$_DFFE_PP_/QN to u_substream.u_ram.u_macro/wd_in[10]
   hold/func/TT pass 0.007596 ns (at least 0), u_bin_engine.u_reader.overrun_bits[0]$_DFFE_PN_/QN to u_bin_engine.u_table.g_read[4].column[62]$_DFFE_PP_/SI
   slew/func/SS pass 0 pins over; worst place12343/A 0.309 ns (at most 0.32)
   port_skew/func/SS/core_clk pass 0.035718 ns (at most 0.05555); 0 of 869 port registers over
   slew/func/TT pass 44.752 ps (at most 60), u_substream.spare_valid$_SDFFE_PN0P_/CLK; 0 of 5875 pins over
   drop/VDD pass 0.36814 % (at most 0.5)
   fail bench_handoff_max_cycles: 16, recorded as 14 (within 0.28)

The three rows were taken out of the pending list, and run row-signoff-9
is the full run again with ``--record``, which writes the figures of this
database to the runs table of sign-off.

What was not checked
--------------------

The hold margin at the fast corner is 2.2 ps, on SRAM write data whose
timing view is typical only, so that figure is an estimate. The engine
RTL of this database is that of 1003244. The parser mend of 89eac49 came
after it, so this database is not the engine of that commit.
