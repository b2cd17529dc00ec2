Top: placement and clock tree on the engine's views after its tree
==================================================================

This run places the top at commit 838ad64, with the syntax writer's
per-engine beat buffers (43,167 cells after synthesis, 9,120 um2, against
37,389 and 8,150 before), the pass-through pins in the horizontal arm and
both corners, on the engine's views written after its tree (pins of
a96ad5e). It was stopped by the detailed placer in the clock tree stage.

Placement
---------

Placement closed with the floorplan check passing (44 items) at 87%
utilization of the core with the engines and SRAMs counted. The top's own
cells stand almost all in the vertical arm, since the plain channels are
blocked, and fill about three quarters of its free area.

Placed timing at SS (``make cabac_array-paths``, placement parasitics,
ideal clocks) is led by the new syntax writer, where one engine's address
reaches another's through the arbiter:

::

    worst slack max -363.58
    worst slack min -93.70
    -363.6 ps   328 ends depth 26 cells 1354.0 wires 55.8 ps  u_syntax_writer -> u_syntax_writer
        u_syntax_writer.write_address[3][0]$_DFFE_PP_/CLK -> u_syntax_writer.write_address[1][33]$_DFFE_PP_/D
    -345.2 ps     1 ends depth 25  u_syntax_writer.write_address[3][0]$_DFFE_PP_/CLK -> _70792_/ENA

The path runs from an engine's address through its distance to the next
boundary, the full-burst compare and its AW request, the round-robin
arbiter and the issue, to the load enable of every engine's address
register. The request can be registered: a new AW can issue no sooner than
two cycles after the last, and a request only grows while it waits, so a
request one cycle old is still true when it is granted, if it is qualified
by the row still being open. That RTL change has not been made or
tested.

Clock tree
----------

The tree put the engines' clock pins at 298 to 315 ps, so that with the
views' insertion delay of 560.5 ps their registers stand at 859 to 876 ps.
The top's own registers spread far wider:

::

    [INFO FLW-0946] u_row0 clock pin at 298.2 ps (slew 76.4 ps), its registers at 858.7 ps with the view's insertion delay.
    [INFO FLW-0947] u_slice_reader.u_staging.u_macro clock at 900.2 ps (slew 69.8 ps).
     407.89         network latency u_passthrough.out_data[54]$_DFF_P_/CLK
            1041.63 network latency u_slice_reader.reserved[3][1]$_SDFFCE_PP0P_/CLK
             633.74 skew

Setup repair went from -551.9 ps to +0.3 ps with 868 resizes. Hold repair
found 7,361 endpoints and stopped at -116.9 ps on the staging SRAM's write
data, whose clock stands later than most of its drivers' by several hundred
picoseconds, after 644 buffers. The detailed placer then failed:

::

    [INFO DPL-0034] Detailed placement failed on the following 1024 instances:
    [ERROR DPL-0036] Detailed placement failed.

Diagnosis
---------

* The arm is too full for repair. It was sized for the plan's 12,000 top
  cells, and the top's own logic is 43,167 cells, so the hold and port
  buffers found no legal site within the placer's reach.
* The tree does not balance the top's registers to the engines. A spread
  of 634 ps among them makes the hold repair, and the SRAM clocks that join
  late leaves cannot be fixed by buffers on their data.

Next run
--------

* Room: a wider vertical arm (the die grows by the same width), or less top
  logic in the arm. The plan's arm of about 56 um no longer fits the top as
  built.
* Clock: the top's registers balanced to the engines' 860 to 875 ps, and
  the staging SRAM's clock taken from a leaf near its drivers' arrival.

``signoff run signoff/cabac_array.toml --early`` on the placed database
passed its lock, placement (taps on 46,681 cells), exceptions, sdc and
constrained checks (SIGNOFF PARTIAL, 5 passed). It noted that the engine's
routed Liberty view does not exist yet, so paths through the engines were
not judged, and that the 16 engine scan outputs have no driver without it.

Not reached: global and detailed routing, GDS and sign-off of the top.
