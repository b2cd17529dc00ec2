Engine synthesis: adder mapping
===============================

The first syntheses of the engine mapped adders the platform's way: Yosys
extracts full and half adders and maps them to ``FAx1`` and ``HAxp5``. At the
floorplan stage, before any placement, the engine then missed the core clock
by more than a period. The worst paths ran from the arithmetic decoder's
``loop_range`` and the bitstream reader into the parser through chains of
``FAx1`` carries, one cell per bit:

::

    0* | ... | -1118.876 | -87030.4 | -1636209.9 | 2498 | u_bin_engine.u_reader.position[17]$_SDFFE_PP0P_/D
    ...
    _74490_/CON (FAx1_ASAP7_75t_SL)  _74491_/CON (FAx1_ASAP7_75t_SL)  _74492_/CON (FAx1_ASAP7_75t_SL) ...

We dropped the extraction and the adder map from our synthesis script, so
that adders keep the Kogge-Stone carry map and ABC maps them with the rest of
the logic. Both variants were taken through the floorplan step, whose timing
repair works without placement parasitics. The cell counts come from one copy
of the RTL. The floorplan figures of the ABC variant are those of the engine run of
record, whose RTL was taken fifteen minutes later, while the parser's and the
residual decoder's timing rework was still being edited.

============================== ================ ================
figure                         platform adders  ABC adders
============================== ================ ================
cells after synthesis          41,278           43,371
area after synthesis (um2)     6,761            6,991
floorplan WNS before repair    -1,119 ps        -107 ps
floorplan WNS after repair     -88 ps (stopped) +0.01 ps
floorplan TNS after repair     -82 ns (stopped) 0 ns
============================== ================ ================

The ABC variant costs 5% more cells and 3.4% more area, which the engine's
size (derived from this synthesis) already carries. The platform variant's
repair was stopped after 2,250 moves, still failing, so its last figures are
an upper bound. Both runs are without scan flops, clock tree or wire
parasitics, so they only rank the two mappings.
