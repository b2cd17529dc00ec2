Engine: port registers beside their pins, above-row pins off the corner
=======================================================================

The detailed route of row-route-6 stopped with 9,261 violations, and nine
tenths of them lay within 25 um of the inner corner (x 75 to 100 um, y 0 to
30 um). Its sign-off run (row-signoff-1) failed setup by 768 ps on the
snapshot write data outputs and hold by 49 ps on the snapshot read data
inputs, and held 66 port registers more than 55 ps from the mean clock
arrival. These runs rework the corner. The RTL is unchanged.

What stood in the corner
------------------------

Cells of row-route-6's tree database between x 70 and 100 um and y 0 and
35 um, read from the database:

================ =======
kind             cells
================ =======
logic            2,487
flops            508
hold buffers     300
clock buffers    168
================ =======

Among the flops were 220 of the context table's and 81 snapshot read data
port registers. The 85 above-row and clock pins sat on every other M5 track
of the 10 um of south edge next to the corner, and their wires turned west
through the same tiles as the lowest snapshot wires. The free-running
branch of the clock, which clocks most port registers, runs from the clock
pin through a chain of ten BUFx12 to the middle of the engine and back out.

Changes
-------

* Every port register, with any buffer or inverter between it and its pin,
  is placed beside its pin before global placement and held there through
  it (846 registers, 1,244 cells). The placer then builds the rest around
  them.
* The above-row pins are spread over 36 um of the south edge west of the
  half-density corner. The clock pin stays at the corner.
* After the tree is built, stages are taken out of the free-running
  branch's chain until its mean arrival is within half a stage of the mean
  of every register.
* Hold is repaired at global route as well as after the tree.

Run row-cts-7
-------------

The first placement with port registers held (commit 8d3e5a7's flow before
the row fix below). The chain lost one stage of 25 ps:

====================================== ============= =============
free-running branch (552 registers)    before        after
====================================== ============= =============
mean after the mean of all, slow       31.2 ps       6.2 ps
mean after the mean of all, fast       10.7 ps       -1.6 ps
worst register from the mean, slow     61.3 ps       36.3 ps
====================================== ============= =============

All 774 port registers found in the tree database then stood 3.8 ps after
the mean on average and 55.4 ps at worst (slow corner), against 55.5 ps
allowed. Moving whole leaves up a level, or behind a BUFx2, to bring the
late and early leaves in took the worst register to 79.7 ps, so that step
was dropped and the spread is only reported.

==================================== ============== ==============
after the tree and repair            row-cts-6      row-cts-7
==================================== ============== ==============
hold buffers                         3,234          1,830
setup                                +0.09 ps       +0.14 ps
hold                                 +1.17 ps       +2.76 ps
largest move in legalization         not recorded   28.4 um
==================================== ============== ==============

Its global route (run row-route-7) left no overflow at the inner corner.
It overflowed by 146 tracks over the syntax FIFO instead, all of them on
the syntax pins' nets: the script had taken the first row segment at a
pin's height, and in the north rows, which the SRAMs split, that is the one
west of the FIFO. The syntax port registers and their buffers stood in the
substream buffer's logic column, and their nets crossed the FIFO, where M2
and M4 have no tracks:

::

   M4              356147        144911           40.69%             1 /  0 / 148
   Total          1379301        673386           48.82%             1 /  1 / 149
   worst slack max -312.80
   worst slack min -35.55

The script now takes only the row segments that reach the east edge, and
the route was stopped before its repair.

Run row-cts-8
-------------

The same flow with the row fix, which also holds the buffers and inverters
between each pin and its register (1,244 cells in all). The chain lost one
stage again:

====================================== ============= =============
free-running branch (552 registers)    before        after
====================================== ============= =============
mean after the mean of all, slow       36.0 ps       10.7 ps
mean after the mean of all, fast       17.6 ps       5.1 ps
worst register from the mean, slow     74.5 ps       49.2 ps
====================================== ============= =============

The 846 port registers then stood 5.6 ps after the mean on average and
43.0 ps at worst at the slow corner (24.5 ps at the fast corner). After
repair: 1,698 hold buffers, setup +0.30 ps, hold +2.82 ps, placed
utilization 59% before the tree and 61% after it.

Global route (runs row-route-8 and row-route-10)
------------------------------------------------

The first global route overflowed by 185 tracks, all between x 60 and
100 um and y 0 and 30 um, one or two tracks a tile. The inner corner was
clear in row-route-7, whose port registers for the north pins had gone
west, so the corner still has no margin:

::

   M2              228919        146910           64.18%             1 /  0 / 25
   M3              451792        298257           66.02%             1 /  1 / 33
   M4              356147        155386           43.63%             2 /  1 / 78
   M5              342529        100858           29.45%             1 /  2 / 49
   Total          1379387        701411           50.85%             5 /  4 / 185
   worst slack max -374.88
   worst slack min -48.08

Clock nets are named 269 times in the net lists of the 167 overflowing
tiles, 39 of them leaf nets; the rest are the upper levels of the tree,
which leave the clock pin at the corner.

In row-route-8 the hook repaired setup to +0.005 ps and hold with 90
buffers, legalized (largest move 27.3 um) and routed the whole design a
second time. That route overflowed by 952 tracks and read setup -360.45 ps
and hold -312.34 ps, so the repaired nets are now routed again
incrementally. With the incremental route open while repair_design ran,
the repair slowed to a few nets a second and was stopped; each repair now
runs first and only the legalization sits inside the incremental route, as
in the stock flow (run row-route-10). At the global-route parasitics of row-route-10,
setup repair ran 27 minutes and stopped at -186.4 ps on the snapshot write
data outputs (``RSZ-0062``), and hold repair then found 383 endpoints,
the worst at -214.6 ps on a scan input of a snapshot read data port
register, against +2.82 ps after the tree on placement estimates. The run
was stopped there at the end of the session, before its database was
written.

A hold miss of 200 to 300 ps after global route, where the tree left
+2.8 ps, first pointed at the clock nets, which leave the clock pin through
the overflowing tiles of the corner. A path report on the tree database at
placement estimates and after a first global route alone (same settings,
no repair) gives, for the scan path into ``snapshot_rd_data_q[20]``
at the fast corner:

======================================= ============ ============
figure                                  placement    global route
======================================= ============ ============
capturing leaf stage                    47.7 ps      60.2 ps
slack                                   +19.7 ps     -0.5 ps
worst hold of the engine                             -48.08 ps
======================================= ============ ============

So the first route costs the port register leaves some 10 to 20 ps, and
the step to -215 ps comes with the repair, its legalization (cells moved
up to 27 um) and the incremental route. Which of them moves the clock is
not traced yet; the next pass starts there.

Not run in this pass: detailed route, the routed repair, the finishing
stage, the views and the sign-off run. A post-route repair script (repair,
legalization with every other cell locked, incremental global and
detailed route) was tried on the dirty routed database of row-route-6: the
detailed router read the guides of every net and counted 703,286
violations at 30% of its first pass, so it was stopped and the script was
not taken into the flow.
