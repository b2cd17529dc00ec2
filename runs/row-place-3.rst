Engine: placement with hard SRAM pin channels
=============================================

This is the engine's run of record on the floorplan with hard blockages
over the three SRAM pin channels and the rows cut at each channel. It ran
at commit f27d71f, and ``git status --short rtl/`` was clean at the start.

The synthesis stamp matched the sources at f27d71f, so the netlist of
row-place-2 (45,263 cells) was kept and the run started at the floorplan.
Floorplan, placement, the floorplan check and the three timing views took
17 minutes on four threads.

::

    3_detailed_place.rpt:  tns max -30582.67
                           wns max -190.56
                           setup violation count 779
                           hold violation count 0
    Design area 7842 um^2 60% utilization.
    [INFO GPL-0042] Number of overflowed tiles: 5810 (14.50%)

========================================= ============== ==============
figure (detailed placement, SS, flow SDC) row-place-2    row-place-3
========================================= ============== ==============
SRAM pin channels                         soft           hard, rows cut
cells after synthesis                     45,263         45,263
setup WNS                                 -166.2 ps      -190.6 ps
setup TNS                                 -38.2 ns       -30.6 ns
failing endpoints                         912            779
hold WNS                                  +19.9 ps       +2.5 ps
placed area, utilization                  7,844 um2, 60% 7,842 um2, 60%
routing overflow estimate (GPL)           14.3% of tiles 14.5% of tiles
SLVT share                                0.2%           0.2%
========================================= ============== ==============

The figures equal those of the trial with hard channels in row-place-2.
The hard channels cost 24 ps of WNS and saved 7.6 ns of TNS. The worst
hold path is the ``scan_in[1]`` input into the context init's
``group_values`` (+2.5 ps against its port budget). Register to register,
hold is +30.3 ps.

Worst groups of failing paths, with cell and wire delay summed along the
worst path of each group (placement parasitics):

========= ==== ===== ======= ======= ====== ====== =============================== ==================================
slack     ends depth cells   wires   apart  along  from                            to
========= ==== ===== ======= ======= ====== ====== =============================== ==================================
-190.6 ps 23   22    1201 ps 38 ps   91 um  250 um residual ``fault_pending``       decoder ``loop_state_low``
-92.6 ps  151  23    1071 ps 58 ps   43 um  177 um decoder ``loop_range``           residual ``u_flags`` path regs
-76.6 ps  287  23    1078 ps 43 ps   176 um 235 um decoder ``loop_range``           parser ``view``
-74.9 ps  37   22    1096 ps 9 ps    27 um  88 um  residual ``u_flags`` path regs   residual ``u_flags.cand1``
-71.8 ps  39   21    1092 ps 15 ps   30 um  77 um  decoder ``loop_range``           bitstream reader ``level``
-65.1 ps  13   23    1058 ps 45 ps   63 um  165 um decoder ``loop_range``           residual ``u_levels.inflight``
-50.3 ps  195  22    1057 ps 30 ps   55 um  120 um decoder ``loop_range``           context table read columns
-41.2 ps  3    21    1049 ps 30 ps   96 um  132 um residual ``block_scan``          residual ``u_flags`` path regs
========= ==== ===== ======= ======= ====== ====== =============================== ==================================

Every group is still logic depth, with wires at 1% to 5% of the path. The
residual decoder's ``fault_pending`` into the bin loop's state register
leads by 98 ps.

Floorplan check
---------------

``make cabac_row-check`` passed all 32 checks. Every pin channel is blocked
and clear:

::

    ok   u_syntax_fifo.u_ram.u_macro pin channel clear (0 logic cells, 0 macros)
    ok   placed utilization 60.4% (at most 70%)
    ok   SLVT 0.2% of 45803 cells (at most 35%)
    check_floorplan: all passed

The four scan chains hold 1,417, 1,416, 1,417 and 1,416 flops.

Views
-----

``make cabac_row-abstract`` wrote ``cabac_row.lef`` and the slow, fast and
typical Liberty views from this database, one corner a session. The top's
run top-place-3 reads them. The picture ``doc/figures/cabac_row_placed.png``
is of this run.

The engine's results directory no longer holds this database. Commit
19f775f changed the parser (``rtl/row/row_syntax_parser.sv``) at 03:35, and
the next make of the engine found the synthesis stamp stale and removed
every stage from synthesis on. The views, the picture and the figures above
were taken before that. The engine at 19f775f has not been placed.

Not checked here: early sign-off on this database, the clock tree, global
routing, hold after the tree and the scan shift simulation of the chains.
