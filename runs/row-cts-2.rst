Engine: placement and clock tree on the final RTL
=================================================

This run takes the engine at commit 81a96d9 (RTL with PCM, emulation
prevention removal and the shortened residual tail, die 100 by 137.4 um)
through placement and the clock tree on eight threads. The placement adds a
half-density blockage, 24 by 10 um, at the inner corner where row-route-1
overflowed. The pins and the rest of the flow are those of row-route-1.

Placement
---------

The first attempt stopped in the placement check: the blockage reached the
core's east edge, and the check counted the 37 rows' end caps inside it as
out of their rows (DPL-0004, DPL-0033). The blockage now stops 1 um short of
the edge. With that, placement closed at -205.2 ps before any repair after
the tree (-416.1 ps in row-place-4). The worst groups (``make
cabac_row-paths``):

::

    -205.2 ps  23 ends depth 22  u_residual.u_flags -> u_bin_engine.u_decoder
    -178.4 ps 326 ends depth 20  u_bin_engine.u_reader -> u_parser
    -137.7 ps  14 ends depth 21  u_bin_engine.u_reader -> u_residual.u_levels

Clock tree
----------

Repair after the tree took setup to +0.02 ps with 592 resizes, and hold
repair then put in 4,976 buffers (+4.4% of area), most of them on scan
shift paths (816 SI pins), the input port registers (462) and gate inputs
(about 1,300). Legalizing them moved cells by up to 45.1 um and added 7% of
wire length, and setup fell back:

::

    [INFO RSZ-0032] Inserted 4976 hold buffers.
    max displacement           45.1 u
    delta HPWL                    7 %
    worst slack max -136.89
    worst slack min 9.33
    tns max -2691.52

========================== ============= =============
figure                     row-cts-1     row-cts-2
========================== ============= =============
setup WNS after the tree   -46.4 ps      -136.9 ps
hold WNS                   +9.7 ps       +9.3 ps
hold buffers               5,179         4,976
========================== ============= =============

Decisions
---------

* Setup is repaired once more after the hold buffers are legalized
  (``flow/common/post_cts.tcl``), with the hold margin kept.
* Scan chains are ordered by the number of clock gates above each flop
  before location, so that a chain crosses between the free and the gated
  branch of the tree only at its cut points.
* The top's study route on placed views of this engine (top-route-2)
  showed every snapshot wire crossing the engine's last 30 um on M6, so the
  snapshot pins move to the east edge at the inner corner. This run was
  stopped after the tree, and the engine was placed again (row-route-2).
