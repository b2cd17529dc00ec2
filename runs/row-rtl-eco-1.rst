Engine: routed RTL ECO for the parser's skip state
=================================================

The parser's mend (``skip_open_last`` sampled from ``skip_open &&
!skip_sent``) went into the routed engine of runs row-route-20 and
row-eco-10 (RTL of 89eac49) as a rewiring, ``make cabac_row-rtl-eco``
(``flow/cabac_row/rtl_eco.tcl``).

The netlist change
------------------

The flops keep only QN. ``skip_open_last``'s D pin is driven by an AND3
(``_75427_``) of two reset terms and ``skip_open``, the inverter after
``skip_open``'s QN (``_36557_``). The netlist already holds ``skip_open &&
!skip_sent`` as an AND2 (``_80989_``, output ``_40893_``), whose inputs are
that inverter and ``skip_sent``'s QN. The ECO moves the AND3's C pin from
``_36557_`` to ``_40893_``. No cell is added, sized or moved:

::

   [INFO FLW-0996] _75427_/C: _36557_ to _40893_.

   < .C(_36557_),
   > .C(_40893_),        (6_final.v, the only difference)

The stage first checks whether ``skip_sent``'s flop already lies in the
cone of ``skip_open_last``'s D pin (four levels), as it does in a netlist
synthesized from the mended RTL, and then writes the database unchanged.
The same check on the two synthesized netlists read into OpenROAD found
the mend in the synthesis of this RTL (``rtl_eco/1_2_yosys.v``) and not in
that of 89eac49 (``base/1_2_yosys.v``). A whole flow from the mended RTL
through this stage was not run.

Routing the change
------------------

==================================================== ==============================================
attempt                                              result
==================================================== ==============================================
incremental global route, detailed route             DRT-1231 at 45% of the first pass: no access
                                                     point on ``u_bin_engine.u_table.g_read[3]``
                                                     ``.column[40]``'s SE pin, far from the edit
the same with the fillers removed                    the same DRT-1231
every other net marked do-not-touch                  the same DRT-1231
``detailed_route -no_pin_access``                    DRT-0218: guides of the clock pin nets that
                                                     the routed repair added reach no stored
                                                     access point
the same with those guides removed                   DRT-1231 on clock buffer pins with no stored
                                                     access point
every other net's wires FIXED                        the same DRT-1231 on the SE pin
every other net's terminals disconnected             the detailed router crashed (signal 11)
==================================================== ==============================================

The same DRT-1231 stopped the hold buffer stage of run row-hold-1 on this
database. A trial with that register moved one site to the west was
stopped at 30% of the first pass, before the point where the error comes,
so it shows nothing, and moving a placed cell was not pursued.

The two nets were then edited by hand. ``_36557_`` keeps its route, which
passes over the C pin on M2, without its via down onto the pin.
``_40893_`` gets a path found by a small maze search over every shape
within 1.2 um (cell pins and obstructions, the M1 and M2 rails and the
routed wires), on M2 and M3 at their 18 nm half tracks with 18 nm spacing,
31 nm at line ends and 27 nm between cuts: from its AND's M2 west to an M3
track, up two rows, east along M2 at y = 50.337 um and down onto the C pin,
14 shapes in all. The first such path met the VDD rail on M2 at a row
boundary (the search had not yet been given the rails), and the router's
check found it:

::

   [WARNING FLW-0979] Marker at the edit: net:_40893_ net:VDD at (34.483, 50.22).

With the rails in the search, the router's check over a 10 um box around
the edit found no marker on either net or near the pin:

::

   [INFO FLW-0989] Routed RTL ECO: 0 markers on the edited nets or within 1.2 um of the moved pin.

Timing
------

================ ============================= =============================
corner           before (row-eco-10 database)  after (rtl_eco database)
================ ============================= =============================
slow             setup +9.84, hold +24.21 ps   setup +9.84, hold +24.21 ps
fast             setup +206.56, hold +1.29 ps  setup +206.56, hold +1.29 ps
typical          setup +138.83, hold +11.77 ps setup +138.83, hold +11.77 ps
================ ============================= =============================

(each from the extracted SPEF of the database, read in the stage). The
stage took about 12 minutes at four threads, most of it in the two
extractions and the router's check.

Sign-off
--------

Run row-signoff-11 compared the new database with the synthesis of the RTL
before the mend and was stopped once that showed:

::

   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 5915 registers' next states differ from the synthesised netlist: u_parser.skip_open_last
   FAIL  gatesim      23 of 24 items passed
           fail synth/test=stream_faults: fails from seed1, seed2, seed3, ones: BENCH FAIL with 14 errors

The stage now synthesizes this RTL beside its database (2.3 minutes), and
sign-off reads that netlist. Run row-signoff-12 on it (75 minutes at six
threads):

::

   PASS  equiv        6 of 6 items passed, 701 s
   PASS  gatesim      24 of 24 items passed, 1324 s
   PASS  rtl          7 of 7 items passed, 4136 s
   SIGNOFF PASS cabac_row: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +9.8 ps at SS, hold +1.3 ps at FF, port skew 33.6 ps, clock slew
42.7 ps at typical, IR drop 0.30% and 42,915 logic cells.
