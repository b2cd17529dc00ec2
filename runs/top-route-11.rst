Top: first routed database, GDS, sign-off run and flat timing
=============================================================

The detailed route of run top-route-10 was started again from its global
route, on the engine's tree views of run row-cts-14, with ``ROW_VIEWS`` on
the command line, at seven threads. The engine whose GDS was merged and
whose views sign-off read is that of run row-eco-7 (commit f47fc68). Its
abstract is the same file as the tree view's, and its registers stand
within 4 ps of the tree views' insertion delay.

Detailed route (run top-route-11)
---------------------------------

The router reached a clean route in 12 passes, in 76 minutes:

::

   25767 4929 3950 553 250 109 56 53 53 5 5 0
   [INFO DRT-0267] cpu time = 07:49:05, elapsed time = 01:15:44, memory = 22130.54 (MB), peak = 25351.60 (MB)

The 264 tracks of global-route overflow on M6 did not stop it. The first
three passes repeat run top-route-10 to the violation. Fill, the final
report and the GDS merge took 6 minutes. The final report, with the
flow's one SPEF at both corners:

::

   tns max -45.58
   worst slack max -10.33
   max slew violation count 198
   setup violation count 8
   hold violation count 0

The repair at global route had put in 143 slew buffers on the global
route's estimate, and the routed nets still left 198 pins over the slew
limit. The worst are the inverters that drive the shared snapshot read
bus (``snapshot_rd_data``) from the store to all four engines, and the
pass-through stage 1 outputs, which cross the die to stage 2.

Sign-off (run top-signoff-1, commit 58cbd5a)
--------------------------------------------

The first full ``signoff run`` of the top took 57 minutes at seven
threads and ended SIGNOFF FAIL, with 19 checks passing: lock, placement,
grid, design, equivalence, parasitics, corners, macros, LVS, power,
routing, exceptions, clocks, constraints, SDC, coverage, IR drop, bench
and mutants. Open or failing:

* structure and crossings: the top's configuration listed no constant
  output, unread input or crossing (55, 10 and 4,974 of them). The
  entries are now in the configuration (commit a274194), and both checks
  pass with them (``--only structure,crossings``).
* slack: setup -25.6 ps at SS on 54 endpoints (worst ``u_row0``'s
  ``status_row_done`` to the enable of clock gate ``_71791_``), output
  setup -34.9 ps on ``scan_out[13]`` from ``u_row3``, hold -3.5 ps at FF
  on ``scan_in[4]`` into ``u_row1``.
* electrical: 301 pins over the slew limit at SS (worst 0.52 ns on
  ``snapshot_rd_data[73]``), and no port buffer on ``scan_out[18]`` to
  ``scan_out[20]``.
* drc: 118 markers of M6.W.2 (M6 wider than 0.64 um) and 6,720 of
  V6.S.1-2-3 (V6 spacing), in the spine's power grid at the west end of
  the horizontal arm. The grid's M6 straps and its M6 to M7 via arrays
  need narrower straps and a wider ``-cut_pitch``, which is a new
  floorplan stage for the top.
* gatesim: every run passed from the first random start and failed from
  the other three, on an assertion of the engine's output packer at the
  first clock edge. The engines' reset registers have no reset of their
  own and start at random in a gate-level run, so the assertion was judged
  before the core reset had reached them. The seed 1 start happened to
  draw 0 there. The bench now turns the design's assertions off until four
  core clock edges into the reset (commit 685733d), and the top's gatesim
  passes all 24 runs (``--only gatesim``).
* rtl: 195 RTL registers and 176 netlist registers have no partner, and
  172 registers fed by them differ in next state. Synthesis kept each
  unpacked array of registers as one wide register named after its first
  element (``u_slice_reader.words_left[0]`` holds 88 bits for four 22-bit
  counters, ``u_scoreboard.done_count[0]`` 36 bits for four), so the
  register names do not match the RTL's. The engine's rtl check passed
  (run row-signoff-5).
* levels: the engine has no passing run of its own on this GDS.
* size and goals stay open as before.

Flat timing (commit 58cbd5a, databases of top-route-11 and row-eco-7)
--------------------------------------------------------------------

``make flat-timing`` read both final netlists and their SPEF, each
engine instance with the engine's own, in 4.7 minutes a corner:

::

   SLACK BY PATH GROUP (slow corner, ps)
   core_clk            -19.7       -264.1       43       18.8          0.0        0
   SLACK BY PATH GROUP (fast corner, ps)
   core_clk            184.3          0.0        0       -5.2        -20.8        4

   CORE_CLK INSERTION DELAY (slow corner, late arrival, ps)
   top         11048     586.3     734.5     832.1
   u_row0       5801     710.2     758.0     874.3

The worst setup path is the one sign-off found, an engine status output
into a top clock gate's enable. The hold misses at the fast corner are the
engine's own (-5.2 ps, as in run row-signoff-6). Every path across an
engine boundary meets hold by 11.6 ps or more at the fast corner.

Routed repair of the top (runs top-eco-1 and top-eco-2)
-------------------------------------------------------

The top's fill stage now runs the engine's routed repair (commit
d6a9211) with a hold margin of 10 ps. On the extracted route it found
setup -10.33 ps and hold +2.21 ps, put in 58 port buffers (three on
``scan_out[18]`` to ``scan_out[20]``, the rest behind tie cells of
constant outputs), 134 slew buffers on 302 nets, 29 threshold swaps and
97 hold buffers, and reached setup +10.32 ps and hold +10.01 ps before
the reroute. Its full global route had no overflow on any layer, where the
route stage's had 264 tracks on M6. Run top-eco-1 was killed by the
kernel (signal 9) in the first detailed-route pass, when the machine ran
out of memory with the engine's detailed route and two flat timing runs
beside it.

Run top-eco-2 repeated it. The detailed route of the reroute was clean
after 15 passes (27,609, 5,335, 4,503, 745 and on to 0), in about 80
minutes at seven threads beside other work. Extracted again after the
reroute, the timing that the repair had bought was gone, as in the
engine's routed repairs:

::

   [INFO FLW-0990] Routed repair, extracted: setup -28.52 ps, hold -11.15 ps.
   worst slack max -25.92
   max slew violation count 95
   setup violation count 37
   hold violation count 419

The slew misses fell from 198 to 95, but setup and hold are worse than on
the first route (-10.33 ps and +2.21 ps). The worst hold path is the
shared snapshot read bus into ``u_row3`` (-18.4 ps at the fast corner on
the engine's tree view), whose drivers the repair had buffered for slew.
A repair that routes every net again moves every net's parasitics, so on
this top, as on the engine, it does not hold its own result. The repair's
new and resized cells have to be routed alone, with the rest of the route
kept.

``signoff run --only slack,electrical,routing`` on that database (run
top-signoff-2, commit e51aef9) read setup -49.7 ps at SS on 162 endpoints,
output setup -68.7 ps, hold -23.8 ps at FF on 121 endpoints (worst
``u_snapshot_store.read_data[28]`` into ``u_row3``) and 169 pins over the
slew limit at SS, against -25.6 ps, -34.9 ps, -3.5 ps and 301 on the first
route. Routing passes and the port buffers are in. The database of run
top-route-11 stays the top's best for timing, and the pending list keeps
its figures.
