Top: the landed RTL on the engine views of row-eco-10, to its final database
============================================================================

We built the top again from its global route on the engine views of run
row-eco-10 (RTL of 89eac49), at eight threads, with the route stage of
commit 1a247af: the pass-through flops are legalized with the repairs and
fixed again after them, the stage ends with a placement check (commit
4616657), and each endpoint that the hold repair leaves under 8 ps, where
setup has 150 ps to spare, gets an HB1xp67 delay cell in front of its pin.
The floorplan, placement and tree are those of run top-route-14.

Global and detailed route
-------------------------

=================== ============ ====================================
stage               time         result
=================== ============ ====================================
global route        77.8 min     no overflow on any layer (26.9% used)
detailed route      72.5 min     clean after 17 passes, 25.6 GB peak
fill                0.2 min      placement check passed
=================== ============ ====================================

::

   [INFO RSZ-0038] Inserted 355 buffers in 379 nets.
   [INFO RSZ-0046] Found 1062 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0925] u_scoreboard.lag_ctu_limit[1]$_SDFF_PN0_/SI: hold -6.58 ps, delay cell put in front.
   [INFO FLW-0925] u_scoreboard.lag_ctu_limit[2]$_SDFF_PN0_/SI: hold 5.33 ps, delay cell put in front.
   worst slack max 20.16
   worst slack min 7.51
   27418 6157 5364 931 428 154 121 114 87 58 14 14 2 2 2 2 0      (detailed route)

The repair at global route took the same course as in run top-route-14,
about 58 minutes on hold, and again left the scoreboard's
``lag_ctu_limit[1]`` scan input at -6.58 ps. Two delay cells then went in
front of the two scan inputs under 8 ps, and after the legalization the
estimate read setup +20.16 ps and hold +7.51 ps, against +2.72 and -6.51 ps
in run top-route-14. The fill stage's placement check passed.

Final database and the routed ECOs
----------------------------------

The final report of the routed top (one SPEF, as the stock step reads it)
showed setup -18.05 ps at the slow corner, on the syntax writer's
``wdata`` registers, and 77 pins over the slew limit. The routed timing
ECO (``make cabac_array-timing-eco``, commit fcf198a) read the SPEF at each
corner and made threshold swaps alone:

::

   [INFO FLW-0960] Routed top, slow: setup -18.05 ps, hold 24.56 ps.
   [INFO FLW-0960] Routed top, fast: setup 235.08 ps, hold 7.50 ps.
   [INFO FLW-0934] 0 pins over the slew limit without a cell driver found.
   [INFO FLW-0967] 53 pins over the slew limit.
   [INFO FLW-0964] 26 cells swapped to SLVT on setup paths.
   [INFO FLW-0960] Routed ECO, slow: setup 3.34 ps, hold 24.56 ps.
   [INFO FLW-0960] Routed ECO, fast: setup 235.08 ps, hold 7.50 ps.
   [INFO FLW-0960] Routed ECO, typical: setup 163.27 ps, hold 17.58 ps.

It swapped 16 slew drivers and 26 cells on setup paths. The 53 pins left
over the limit all sat on one net of the syntax writer, ``net12106``: a
BUFx6f, already SLVT, driving 111 OR2x2 inputs spread over 37 um, at
391 ps against 320 at the slow corner. No threshold swap mends that.

The routed slew ECO (``make cabac_array-slew-eco``, commit 3605d21) gave
that buffer a twin on its input net, moved the 55 loads farther from it
to the twin, legalized the twin alone and routed only the three nets on
the two again. The detailed route had 119 violations after its first pass
and none after its second; the whole stage took about 38 minutes at eight
threads (25.7 GB peak), most of it in the detailed router's pin access.
Its final report shows no pin over the slew limit and setup +3.33 ps at
the slow corner. The database has 127,863 instances, fill included, and a
design area of 66,311 um2 (83% of the core).

Sign-off
--------

Run top-signoff-5 (full, with ``--record``, about 60 minutes at six
threads) judged the timing ECO's database, and run top-signoff-6 (full,
with ``--record``) the slew ECO's.

::

   FAIL  ir           0 of 2 items passed, 1264 s
           fail drop/VSS: 5.9061 % (at most 2.5), 41.3 mV at u_row3 (49.708, 72.708)
           fail drop/VDD: 4.5813 % (at most 2.5), 32.1 mV at u_row1 (222.14, 222.132)
   OPEN  electrical   7 of 13 items passed, 401 s
           fail slew/func/SS: 53 pins over; worst _44002_/A 0.3912 ns (at most 0.32)
   SIGNOFF FAIL cabac_array (not signed off): 23 passed; failed: ir, slack, levels, record; open: size, electrical, goals

(run top-signoff-5; slack, levels and record failed there only on pending
rows that nothing failed under, and those rows are gone.) Its figures:
setup +3.3 ps at SS, hold +7.5 ps at FF, +17.6 ps at typical and +24.6 ps
at SS; port skew 31.6 ps on ``core_clk`` at SS; clock slew 44.6 ps at
typical; 0 DRC violations; 149.7 mW.

The drop analysis sets each engine's power on its instance, 29.8 mW each.
The worst node is in ``u_row3``, the top's own cells along the die's bottom
edge read 33 to 37 mV on VSS, and the largest segment currents (up to
7.7 mA) run in the M9 straps beside the bump points. Each of the 25 VSS
bumps carries about 8.6 mA into a 1.6 um M9 strap of 0.4 ohm a square; by
reasoning, not by a run, that spreading resistance (6.3 ohm over 25 um of strap) can account for
10 mV or more of the drop,
and wider or denser M8 and M9 straps would need a new grid, floorplan and
layout of the top. This was not tried.

Run top-signoff-6 on the slew ECO's database (full, with ``--record``,
about 70 minutes at six threads beside other runs):

::

   OPEN  ir           0 of 2 items passed, 1904 s
           fail drop/VSS: 5.9061 % (at most 2.5), 41.3 mV at u_row3 (49.708, 72.708)
   PASS  electrical   13 of 13 items passed, 456 s
   PASS  slack        42 of 42 items passed, 464 s
   PASS  drc          3 of 3 items passed, 3568 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row cabac_array:levels: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row cabac_array:record: remove the row
   SIGNOFF FAIL cabac_array (not signed off): 25 passed; failed: levels, record; open: size, ir, goals

The two rows were removed while the run went on, after it had read them.
Its figures: setup +3.3 ps at SS, hold +7.5 ps at FF, port skew 35.8 ps at
most, clock slew 44.6 ps at typical, 0 DRC violations, mutants 27 of 30
and 16 of 20, 149.7 mW; the drop is the same as on the timing ECO's
database.
