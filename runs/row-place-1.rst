Engine: first synthesis and placement
=====================================

The first synthesis of the full engine sized the floorplan. It gave 43,371
cells and 5,271 um2 of cell area, against the 25,000 cells and 2,750 um2 that
the plan's 100 by 84 to 92 um estimate assumed. With the three SRAMs
(1,756 um2) at 54% of the core, the core needs 13,012 um2. The width stays
at 100 um, because the top fits two engines and the 56 um vertical arm in its
256 um, so the engine became 100.008 by 130.968 um (483 rows). The top's die
grows with it to 256.008 by 281.88 um.

RTL of record: commit 2de7e06 with the parser's and residual decoder's timing
rework still uncommitted in the working tree. The RTL kept changing during
the runs, so the run below synthesized it once more, to 41,839 cells.

The first placement timed the scan enable as a functional input, with the
engine's 722 ps port budget. Its SE pins then filled the failing endpoints,
although neither sign-off mode times them (both hold ``scan_en`` by case
analysis). The flow SDC now gives ``scan_en`` the whole period, and the
sign-off SDCs give it no budget. The same run also had older RTL, so the
table mixes both changes.

::

    3_detailed_place.rpt:  tns max -124032.54
                           wns max -205.15
    Design area 7494 um^2 58% utilization.
    [INFO GPL-0042] Number of overflowed tiles: 5615 (14.01%)

========================================= ============== ==============
figure (detailed placement, SS, flow SDC) first run      run of record
========================================= ============== ==============
cells after synthesis                     43,053         41,839
setup WNS                                 -309.6 ps      -205.2 ps
setup TNS                                 -720.7 ns      -124.0 ns
failing endpoints                         7,323          1,875
hold WNS                                  +19.8 ps       +5.4 ps
placed area, utilization                  7,645 um2, 59% 7,494 um2, 58%
routing overflow estimate (GPL)           13.9% of tiles 14.0% of tiles
SLVT share                                3.8%           0.2%
========================================= ============== ==============

Both runs have scan flops (SLVT on the 47 ``loop_*`` registers), clock gates,
the 5% OCV derates and the 33 ps uncertainty in, with ideal clocks. Timing
misses the -56 ps target at placement by 149 ps. The worst groups of paths,
by the units they join (logic depth in cells):

========= ========= ===== ================================= ===========================================
slack     endpoints depth from                              to
========= ========= ===== ================================= ===========================================
-205.2 ps 23        23    residual ``u_coefficients``       decoder ``loop_state_low`` (bin loop)
-178.8 ps 711       21    decoder ``loop_range``            parser (``prologue_cu`` and others)
-165.1 ps 11        22    decoder ``loop_range``            parser ``u_quadtree.search_level``
-134.5 ps 44        24    decoder ``loop_range``            bitstream reader ``peek``
-122.2 ps 187       24    decoder ``loop_range``            residual ``u_flags``
-114.9 ps 18        21    decoder ``loop_range``            residual ``u_levels.pending``
-113.8 ps 32        21    residual ``u_flags``              residual ``u_flags.cand0``
-83.8 ps  811       21    decoder ``loop_range``            context table read registers
========= ========= ===== ================================= ===========================================

Most of them start at the decoded bin (``loop_range`` and the bin select
behind it) and end in the syntax side's registers in the same cycle, so they
are for the RTL owners to pipeline. No constraint was relaxed.

The floorplan check passed on the global placement of this run. It failed,
as it should, on a copy of the database with ``command_valid`` moved to the
west edge, and on a copy of the settings that routes up to M7:

::

    FAIL 245 pins of {command_* lag_* status_* substream_* syntax_*} on the east edge, misplaced: {command_valid (west)}
    check_floorplan: 1 failed
    FAIL flow routes up to M7 (planned M5)

``signoff run --early`` on the placed database passed lock, placement (taps),
exceptions and constrained. Its sdc check failed only because the engine's
limits give no port entries, so the 722 ps budgets, drivers and loads are
not matched against anything yet.

Not checked here: the clock tree, global routing (the placer's estimate
overflows 14% of its tiles, which needs a look at global route), hold after
the tree, and the scan shift simulation of the chains.
