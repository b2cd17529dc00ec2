Engine: placement timed at both corners
=======================================

This run rebuilt the engine from synthesis at commit 4fe68aa in a fresh
build folder, with ``git status --short rtl/`` clean. It is the first run
whose every stage from the floorplan on times the slow and the fast corner
together (``CORNERS = slow fast``), so that the repairs after placement see
hold as sign-off does. Synthesis, floorplan and placement took 31 minutes on
five threads.

::

    3_detailed_place.rpt:  tns max -162634.42
                           wns max -416.12
    Design area 7875 um^2 61% utilization.
    [INFO GPL-0042] Number of overflowed tiles: 5704 (14.23%)
    [INFO FLW-0902] Scan swap: 5666 flops, 47 of them SLVT, 195 clock gate enables moved to scan_en.

========================================= ============== ==============
figure (detailed placement, SS, flow SDC) row-place-3    row-place-4
========================================= ============== ==============
engine RTL                                f27d71f        4fe68aa
corners timed                             slow           slow and fast
cells after synthesis                     45,263         45,586
setup WNS                                 -190.6 ps      -416.1 ps
setup TNS                                 -30.6 ns       -162.6 ns
failing endpoints                         779            1,783
hold WNS (ideal clocks)                   +2.5 ps        +0.3 ps
placed area, utilization                  7,842 um2, 60% 7,875 um2, 61%
routing overflow estimate (GPL)           14.5% of tiles 14.2% of tiles
SLVT share                                0.2%           0.2%
========================================= ============== ==============

Worst groups of failing paths (``make cabac_row-paths``, placement
parasitics, slow corner):

========= ===== ===== ======= ======= ====== ====== ============================= =================================
slack     ends  depth cells   wires   apart  along  from                          to
========= ===== ===== ======= ======= ====== ====== ============================= =================================
-416.1 ps 23    25    1428 ps 40 ps   71 um  288 um residual ``fault_pending``     decoder ``loop_state_high``
-172.4 ps 23    21    1185 ps 39 ps   29 um  175 um decoder ``loop_range``         decoder ``loop_request``
-160.6 ps 347   22    1159 ps 38 ps   178 um 202 um decoder ``loop_range``         parser ``choice``
-148.5 ps 179   21    1135 ps 47 ps   40 um  176 um decoder ``loop_range``         residual ``u_flags`` path regs
-139.0 ps 19    19    1168 ps 13 ps   14 um  126 um residual ``u_flags`` path regs residual ``u_flags.cand1``
-136.2 ps 1,078 22    1157 ps 25 ps   83 um  125 um decoder ``loop_range``         context table read columns
-119.7 ps 18    21    1120 ps 24 ps   77 um  127 um decoder ``loop_range``         residual ``u_levels.taken_count``
-116.4 ps 5     21    1117 ps 44 ps   34 um  148 um residual ``block_scan``        residual ``u_flags`` path regs
========= ===== ===== ======= ======= ====== ====== ============================= =================================

Why -416 ps
-----------

The placed figure is taken before any timing repair with placement
parasitics. The stock place stage only repairs slew, capacitance and fanout,
and the only setup repair before the clock tree runs at the floorplan on
wire-load models, where this netlist met timing (-56.7 ps to +0.1 ps, 39 Vt
swaps). The worst path carries seven of the placer's slew buffers
(``place*``, 365 ps of its 1,468 ps) and only RVT logic cells.

Every group is logic depth again, with wires at 1% to 4% of the path. The
bin loop itself (``loop_range`` back to the decoder and out to the context
table, parser and residual decoder) misses by 136 to 172 ps at 21 and 22
cells. Its registers are SLVT scan flops already (the 47 ``loop_*`` flops),
so the remaining lever in the flow is the Vt of the loop's logic cells.

The residual decoder's ``fault_pending`` leads by 244 ps, at 25 cells. It
reaches the decoder through the residual decoder's ``busy`` output, the
parser's ``resid_busy`` input and the parser's step choice, which then
selects the next decoder request, so a registered flag enters at the head
of the longest cone in the engine. The plan's budget of about 900 ps for the
loop cannot hold 25 cells. The RTL change that this needs (not made here):
the parser should take ``resid_busy`` as a late select between two step
results prepared for busy and not busy, or the residual decoder should
present a registered ``busy`` computed one cycle ahead from ``fault_now``
and the flag state. The depth grew from 22 to 25 cells against row-place-3;
the parser change of 19f775f and the two-corner placement both lie between
the runs, and this run does not separate them.

Fixes put into the flow
-----------------------

* Repair after the clock tree, against the tree as built and with the SDC
  read again (``flow/common/post_cts.tcl``), with SLVT cells allowed to
  the repair. The loop's logic cells are left to the repair's Vt swap,
  which picks them by slack and keeps the share countable.
* Hold margin of 10 ps at the fast corner for the repair.

Placement density, the SRAM channels and the pin edges were not changed:
the groups are logic depth, and the routing estimate equals that of
row-place-3. Run row-route-1 takes this placement on.
