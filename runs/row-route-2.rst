Engine: final pin plan through global route
===========================================

These runs take the engine (RTL of 81a96d9) through placement, its clock
tree and global route with the snapshot pins on the east edge at the inner
corner (DR-17), scan chains ordered by clock branch and a second setup
repair after the hold buffers are legalized.

Clock tree and the input hold budget
------------------------------------

The first pass with the new pins (2b, commit a96ad5e) met setup after the
tree with 3,845 hold buffers, against 4,976 with the old chain order
(row-cts-2), and its global route then overflowed by 3,536 in the inner
corner. The worst path at global-route parasitics was an input port:

::

    snapshot_rd_data[118] (in)
      hold16291 .. hold13826 (six BUFx2, slew up to 384 ps)
    snapshot_rd_data_q[118]$_DFF_P_/D
    -1015.5   slack (VIOLATED)

Every input port register needed two to six hold buffers against a zero
minimum input delay, and they stood in the corner with the pins. The top
launches every engine input from a flop whose clock-to-output at the fast
corner is at least 33 ps, so 30 ps of minimum delay is now budgeted outside
the engine (both modes, and the engine's sign-off port limits). A larger
half-density corner (40 by 56 um) made the detailed placer fail on 1,073
cells, because it keeps every cell out of a partial blockage, so the corner
went back to 24 by 10 um.

With both changes (2, commit be83aea):

============================ ============ ============ ============
figure                       row-cts-2    2b           2
============================ ============ ============ ============
hold buffers after the tree  4,976        3,845        2,775
setup after the tree         -136.9 ps    +0.16 ps     +0.16 ps
hold after the tree          +9.3 ps      +9.9 ps      +9.5 ps
global route overflow                     3,536        921
setup at global route                     -1,015.5 ps  -450.0 ps
hold at global route                      -93.9 ps     -109.3 ps
============================ ============ ============ ============

The overflow left lies in the 36 by 30 um inner corner (M2 233, M3 179, M4
352, M5 157), on the snapshot read bus and the nets around it. The worst
setup path at global route is now an output port:

::

    u_control.snapshot_wr_data[62]$_SDFF_PN0_/QN
    _45583_/Y (INVx1_ASAP7_75t_R)   48.2 fF  787 ps slew
    output936/Y (BUFx2_ASAP7_75t_R)
    snapshot_wr_data[62] (out)
    -450.0   slack (VIOLATED)

The register stands by the context table and drives the pin through one
inverter over a wire that the detours of the corner lengthened.

Route stage repair
------------------

A repair at global-route parasitics, with the changed nets routed again
incrementally and congestion allowed, was added to
``flow/cabac_row/route.tcl``. Its repair_design pass had not reported a
single iteration after 25 minutes on eight threads, so the run was stopped
and the change taken out again. Detailed routing was not started, because
the route has neither zero overflow nor timing nearly met.

Next run
--------

* Keep the snapshot port registers beside their pins, so that no port net
  depends on a detour (a placement region for the port registers of each
  edge, or the registers' placement fixed after global placement).
* Repair at global-route parasitics without the incremental route: repair,
  legalize, then a fresh global route with congestion allowed.
* Take the overflow out of the corner before detailed routing: fewer cells
  there (the port registers' hold buffers are now 2,775 in all) and the
  snapshot pins spread over more of the east edge.

``signoff run signoff/cabac_row.toml --early`` on the clock tree database
(``4_cts.odb``) passed its lock, placement (taps on 51,878 cells),
exceptions, constrained (19 items) and sdc (20 items) checks, with 24,744
timed endpoints (SIGNOFF PARTIAL, 5 passed).

Not checked: detailed routing, GDS, the views written from the routed
engine, IR drop, DRC, LVS and the sign-off command's full run.
