Top: hard pin channels and synthesis without views
==================================================

The top was synthesized at 02:21 from a working tree that matches commit
57ed78b (``git status --short rtl/`` is clean there, and no source changed
after the run read it). Synthesis now keeps the engines as black boxes from
their RTL ports and reads no engine view, so ``make cabac_array-synth`` runs
on its own. It gave 35,473 cells with the six macros (7,830 um2), against
35,931 in top-place-1. The views of row-place-2 entered at ``1_synth.odb``.

Pin channels
------------

In top-place-1 the placer put 136 and 138 cells into the soft blockages of
the two SRAM pin channels. The channels now carry hard blockages. The first
trial with hard blockages alone (top RTL as above, views of row-place-1)
placed globally, but detailed placement stopped:

::

    [WARNING DPL-0004] Placed in rows check failed (486).
     PHY_EDGE_ROW_975_2_Right_2644 ...
    [ERROR DPL-0033] detailed placement checks failed.

The tapcell step cuts rows only at the macro halo (1 um), so the rows ran
into the 3 um channel and their end caps stood inside the hard blockage. The
floorplan now also cuts the rows at the channel's far edge. On the new
floorplan no fixed cell lies in either blockage and no row crosses one. The
engine takes the same channels (row-place-2).

Run of record
-------------

Global placement diverged and stopped:

::

    [INFO GPL-0101]    Iter: 237, overflow: 0.632, keep resizer changes at: 1
    [INFO GPL-0107] Timing-driven: repair_design delta area: 539.837 um^2 (+9.74%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Both this run and the trial added 9.7% of cell area at the first
timing-driven repair (iteration 237). The trial's overflow then fell to 0.2,
and a divergence warning reverted it to iteration 338, from which it went on.
This run's overflow rose from 0.44 at iteration 270 to 0.85 and never came
back, until the step length became invalid. The two runs differ in the
engine views (row-place-2 against row-place-1) and in the rows cut at the
channels, and which of them tips the placer is not known yet.

So there is no detailed placement of record, and the floorplan check,
``make cabac_array-check``, was not reached.

Worst paths of the new top RTL
------------------------------

These come from the trial's placement after repair (``3_4_place_resized``,
views of row-place-1), which holds the top RTL of record. Delay is summed
along each path, and the distance is between the start and end instances:

========= ===== ======= ====== ====== ====== ================================= ======================================
slack     depth cells   wires  apart  along  from                              to
========= ===== ======= ====== ====== ====== ================================= ======================================
-367.1 ps 24    1304 ps 110 ps 145 um 426 um store ``pending_word``             store ``read_valid`` (328 endpoints)
-344.3 ps 23    1307 ps 66 ps  113 um 336 um store ``pending_word``             store SRAM ``wd_in``
-115.8 ps 24    1109 ps 45 ps  158 um 185 um writer ``queued``                  writer ``write_address``
-52.9 ps  24    1079 ps 10 ps  22 um  67 um  reader ``fetch_address``           reader ``ar_queue``
-22.6 ps  17    927 ps  143 ps 25 um  530 um bridge ``core_address``            scoreboard ``command_valid``
========= ===== ======= ====== ====== ====== ================================= ======================================

All five are logic depth. Wires are 5% to 8% of the store's paths and under
5% of the writer's and reader's. The store's start flops stand at the south
die edge (115, 7 um) and its SRAM at (130, 106 um), 113 um apart across
the spine, but the wire delay is 66 ps of a 344 ps miss. The bridge
crossing is the exception in kind: its ends are 25 um apart, yet the path
wanders 530 um through the spine and its wires take 143 ps. It misses its
1,111 ps bound by 23 ps, where it missed by 555 ps before.

Early sign-off
--------------

``signoff run signoff/cabac_array.toml --early`` on this synthesis passed
lock, constrained (19 of 19) and exceptions (3 of 3) and failed sdc (15 of
23). Every failure is a port that no ``[[timing.port]]`` entry covers:

* func: ``scan_in*`` and ``scan_out*`` (the SDC gives them 0.444 ns and 5 fF),
  and the drivers of ``core_clk``, ``fabric_clk``, ``core_rst_n``,
  ``scan_en`` and ``test_mode``.
* scan_shift: ``axi_*``, ``ahb_*``, ``ref_in_*`` and ``ref_out_*``, which keep
  their functional budgets in that mode, and every port's driver and load.

The flow now writes a typical view of the engine
(``cabac_row_typical.lib``), which the sign-off macro entry names. Without
it the early run stopped on the missing file.

The picture of the top (``doc/figures/cabac_array_placed.png``) is of the
same trial database, since this run has no placement. The engine's picture
(``doc/figures/cabac_row_placed.png``) is of row-place-2.

Not checked here: detailed placement, the floorplan check, global routing,
the clock tree and hold.
