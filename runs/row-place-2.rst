Engine: placement with the late-register parser
================================================

This run takes the engine through detailed placement with the parser's
three-way late registers (commit f1e519f) and the residual decoder's split of
prepared state from the late bin select (08d8b51). The run started at
43e7e60 with both changes in the working tree. No engine source changed after
synthesis read it, and at f1e519f ``git status --short rtl/row`` is clean, so
the engine RTL of this run is the one at f1e519f.

It is also the first run with content stamps. Every stage's database now has
a sha256 of its inputs beside it (``*.sha256``), and a stage reruns from the
first stamp that differs, whatever the dates say. No stamps existed yet, so
the run started from synthesis. The top's run that followed found the
engine's stages and views current and went on from the top's own floorplan.

::

    3_detailed_place.rpt:  tns max -38196.25
                           wns max -166.17
    Design area 7844 um^2 60% utilization.
    [INFO GPL-0042] Number of overflowed tiles: 5728 (14.29%)

========================================= ============== ==============
figure (detailed placement, SS, flow SDC) row-place-1    row-place-2
========================================= ============== ==============
cells after synthesis                     41,839         45,263
setup WNS                                 -205.2 ps      -166.2 ps
setup TNS                                 -124.0 ns      -38.2 ns
failing endpoints                         1,875          912
hold WNS                                  +5.4 ps        +19.9 ps
placed area, utilization                  7,494 um2, 58% 7,844 um2, 60%
routing overflow estimate (GPL)           14.0% of tiles 14.3% of tiles
SLVT share                                0.2%           0.2%
========================================= ============== ==============

The late registers cost 3,400 cells (8%) and took 39 ps off the worst path
and two thirds off the TNS. The four scan chains hold 1,416 or 1,417 flops
each.

Worst groups of failing paths. Cell and wire delay are summed along the
worst path of each group (placement parasitics), and the last two columns
give the distance from start to end and the length along the path:

========= ==== ===== ======= ======= ====== ====== =============================== ==================================
slack     ends depth cells   wires   apart  along  from                            to
========= ==== ===== ======= ======= ====== ====== =============================== ==================================
-166.2 ps 23   22    1190 ps 28 ps   88 um  227 um residual ``fault_pending``       decoder ``loop_state_low``
-114.4 ps 160  22    1115 ps 37 ps   35 um  150 um decoder ``loop_range``           residual ``u_flags.suffix_bits``
-111.8 ps 292  22    1074 ps 73 ps   69 um  179 um decoder ``loop_range``           context table read columns
-88.1 ps  318  22    1086 ps 39 ps   130 um 208 um decoder ``loop_range``           parser ``part_code`` and others
-82.9 ps  36   23    1123 ps 7 ps    18 um  71 um  residual ``u_flags`` path regs   residual ``u_flags.cand1``
-63.6 ps  12   21    1058 ps 42 ps   61 um  169 um decoder ``loop_range``           residual ``u_levels.pending``
-53.4 ps  37   25    1077 ps 12 ps   27 um  83 um  decoder ``loop_range``           bitstream reader ``position``
========= ==== ===== ======= ======= ====== ====== =============================== ==================================

Every group is logic depth: wires are 1% to 7% of the path. The residual
decoder's ``fault_pending`` now leads, 22 cells into the bin loop's state
register.

Floorplan check
---------------

The check failed on this database:

::

    FAIL u_syntax_fifo.u_ram.u_macro pin channel clear (1 logic cells, 0 macros)
    check_floorplan: 1 failed

The soft blockages on the SRAM pin edges do not keep the placer out. In all
46 flops and gates overlap the three 3 um blockages, most of them only at
the channel's far edge, and one lies inside the 2 um that the check demands.
The engine's channels are now blocked hard, as the top's are
(top-place-2), and the rows are cut at each channel so that no end cap falls
inside it. That floorplan was placed once more as a trial from this run's
synthesis, outside the run of record. The check passed on it
(``check_floorplan: all passed``, 32 checks), at a WNS of -190.6 ps, a TNS
of -30.6 ns, 60% utilization and 14.5% overflowed tiles. The next engine run
of record takes the new floorplan.

``signoff run signoff/cabac_row.toml --early`` on this run's global
placement (``--out build/flow/early_row``), with the port entries of
0.722 ns in func and 6.5 ns in scan_shift:

::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL cabac_row (not signed off): 5 passed

Not checked here: the clock tree, global routing, hold after the tree and
the scan shift simulation of the chains.
