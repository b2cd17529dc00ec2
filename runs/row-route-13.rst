Engine: the inner corner emptied by the detailed placer
=======================================================

Every detailed route of the engine so far left its violations in one
place. The 9,261 left by row-route-6 lay between x 60 and 100 um and y 0
and 40 um, and none anywhere else (10 um bins of its DRC report):

::

   y \ x    60    70     80     90
    30       0     0      0    185
    20       0     0    806  2,890
    10       0   207  2,888  1,936
     0      44   304      1      0

The global-route overflow of row-route-11 sat in the same bins. That is
the inner corner, where the floorplan held placement to half density with
a partial blockage of 24 by 10 um at the south-east corner of the core.

Cause
-----

Cell area per 5 um bin, read from the databases of run row-route-12 (x 60
to 95 um across, y 0 to 25 um down the page, percent of the bin):

::

   global placement               detailed placement
   y    60 65 70 75 80 85 90 95    60 65  70 75 80 85  90 95
   25   19 27 31 22 38 25 54 71    19 29  30 25 37 26  53 72
   20   60 26 39 26 25 25 59 75    49 36  32 25 26 28  65 77
   15   60 56 60 52 40 52 58 75    53 61  61 55 51 65 100 85
   10   66 58 56 57 65 43 67 73    56 60  59 77 94 96  97 79
    5   63 63 59 36 30 35 29 46    64 61  76 13  0  0   0 18
    0   65 66 69 32 32 29 28 29    63 73  92 11  0  0   0 17

The global placer honoured the blockage at about 30%, but the detailed
placer treats a partial blockage as a hard one and moved every cell out of
it, into the two rows of bins just above and west of it, which it filled
to 92 to 100% of their area. The repairs of the later stages put their
buffers beside their loads in the same bins. The corner's pins and clock
root were meant to have room there, and instead the densest logic of the
engine stood next to them.

Fix
---

The floorplan now cuts every other row of the corner out of the row set
and blocks it, so both placers see the same half density there (commit
9c0c1a4). On the same netlist the detailed placement then reads:

::

   y    60 65 70 75 80 85 90 95
   25   18 33 34 34 27 33 29 65
   20   44 56 48 45 45 46 60 66
   15   57 59 61 60 60 58 68 70
   10   56 59 57 61 61 64 68 67
    5   49 63 64 34 33 32 35 37
    0   35 65 63 35 30 28 28  5

No 5 um bin of the engine is above 85% any more.

Tree and global route (runs row-cts-12 and row-route-13)
---------------------------------------------------------

On the RTL of a3fbf8c with this floorplan, the tree moved the clock
gates of the above-row serve data and syntax data banks up, and the 846
port registers stood within 35.3 ps of the mean arrival at the slow
corner (20.1 ps at the fast one). After repair, setup read +0.14 ps and
hold +3.08 ps, with 1,999 hold buffers, and the engine stood at 61%.

The first global route had no overflow on any layer, where every earlier
route of the engine had overflowed (112 tracks in row-route-11 and
row-route-12):

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        228807   136970      59.86%   0 / 0 / 0
   M3        451792   260861      57.74%   0 / 0 / 0
   M4        356147   128985      36.22%   0 / 0 / 0
   M5        342529    71759      20.95%   0 / 0 / 0
   Total    1379275   598575      43.40%   0 / 0 / 0

The repair at global-route parasitics then needed far less than before,
and the legalization after it no longer reached across the engine:

=============================  ==============  ==============
step                           row-route-12    row-route-13
=============================  ==============  ==============
overflow, first route          112             0
setup, first route             -192.50 ps      -350.02 ps
hold, first route              -18.86 ps       -6.12 ps
buffers from repair_design     40              21
cells resized for setup        577             339
hold buffers                   243             52
largest legalization move      31.4 um         3.6 um
setup after the stage          -455.34 ps      -0.41 ps (TNS -0.52 ps)
hold after the stage           +0.09 ps        +3.02 ps
=============================  ==============  ==============

The loss of setup in the last legalization, which the previous record
left to be traced, was not traced cell by cell. With the crowded bins
gone, the largest move fell from 31.4 to 3.6 um and the loss went with
it, which points at those bins.

Detailed route (run row-route-13)
---------------------------------

The detailed route ran at eight threads and converged, with no violation
left after its eighth pass, in 1 h 19 min (peak 16.8 GB):

====== ============ ==========
pass   violations   elapsed
====== ============ ==========
0      20,698       18.6 min
1      5,658        24.9 min
2      5,329        17.5 min
3      587          9.3 min
4      43           1.9 min
5      11           1.6 min
6      11           0.5 min
7      0            4.7 min
====== ============ ==========

After pass 0, 7,467 of the violations were M2 end-of-line keep-out and
1,602 M2 shorts. Where they lay was not read. Where row-route-11 still had
18,232 after four passes, this route had 43.

Repair on the routed database
-----------------------------

Extracted (OpenRCX, the kit's rules, one SPEF read for each corner) and
with the SDC read again against the routed clock, the clean route read
setup -42.22 ps and hold -13.49 ps. A repair stage on the saved route was
tried at the start of the fill stage (commit 9dc6136, kept on branch
``eco``):

::

   [INFO FLW-0990] Detailed route, extracted: setup -42.22 ps, hold -13.49 ps.
   [INFO RSZ-0094] Found 26 endpoints with setup violations.
   [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
   [INFO RSZ-0046] Found 187 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 246 hold buffers.
   [INFO FLW-0992] Routed repair: 255 cells new or resized, 521 nets routed again.

At global-route parasitics for the changed nets this read setup +0.135 ps
and hold +5.07 ps. The database holds no global routes, and without them
the router's callback crashed on the first resized cell, so the stage ran
a full global route first. Its closing detailed route then worked on every
net, not only the 521, and stood at 884,682 violations at 40% of its first
pass, where it was stopped. The likely cause, not confirmed, is that the
full route gave every net new guides that its existing wires do not
follow. The stage was taken out of the flow
(commit 6529798), and the engine went on to finishing with the route as
the detailed router left it. A repair that keeps the guides of the
detailed route (``read_guides`` of the stage's own guide file) is the
next to try. A study on the same database did that, with the closing
detailed route cut to three passes: the repair went through without the
callback crash (244 hold buffers, 514 nets to route again), and the first
pass of its detailed route stood at 0 violations at 20% when the session
ended. It was not carried further.

Sign-off of the routed engine (run row-signoff-2)
-------------------------------------------------

The engine was finished from that route (6_final, setup -42.22 ps and
hold -19.03 ps in the final report, which reads one SPEF for both corners,
62% utilization, static drop 0.40% on VDD and 0.42% on VSS in the
flow's own analysis) and its views written one corner a session (mean
register arrival 450.3 ps at the slow corner, 324.3 ps at the typical and
250.3 ps at the fast one). ``signoff run signoff/cabac_row.toml -j 8`` on
it:

============ ======== ==================================================
check        result   figure
============ ======== ==================================================
drc          pass     3 of 3
lvs          pass     every item but the stale pending row (the 65
                      shorts of row-route-6 are gone)
routing      pass     every item but the stale pending row
clocks       pass     every item but the stale pending row (port
                      registers and clock slew within their limits)
ir           pass     2 of 2
power        pass     3 of 3
equiv        pass     6 of 6
gatesim      pass     24 of 24
bench        pass     15 of 15
coverage     pass     3 of 3
mutants      pass     2 of 2
slack        open     31 of 36
electrical   open     10 of 13
============ ======== ==================================================

The slack and electrical misses, from the command's lines:

::

   fail setup/func/SS: -0.042216 ns (at least 0), snapshot_rd_valid_q$_SDFF_PN0_/QN to _84244_/ENA;
        26 of 11974 endpoints miss, by 0.3052 ns in all
   fail hold/func/SS: -0.000792 ns (at least 0), u_bin_engine.u_decoder.loop_request[2]$_DFFE_PP_/QN
        to u_bin_engine.u_table.g_read[3].column[18]$_DFFE_PP_/SI; 1 of 11974 endpoints miss
   fail hold/func/FF: -0.013493 ns (at least 0), u_parser.u_ctu_end.one_value[10]$_SDFF_PP0_/QN
        to u_above.u_ram.u_macro/wd_in[10]; 36 of 11974 endpoints miss, by 0.2138 ns in all
   fail slew/func/SS: 46 pins over; worst u_bin_engine.u_table.g_read[6].column[15]$_DFFE_PP_/SI
        0.3819 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_out[1], scan_out[3]

The same misses show in ``scan_shift``. Setup, hold and slew are what a
repair on the routed database has to take. Why the flow's port buffering
left those three scan ports without a buffer was not read.

The throughput RTL on the same flow (runs row-cts-13 and row-route-14)
----------------------------------------------------------------------

The RTL of 86b30c5 (3.135 bins per cycle, 46,991 cells), which this
commit carries, went through the same floorplan and flow in a build of its
own, with the detailed route at four threads beside row-route-13:

=============================  ================
step                           figure
=============================  ================
after the tree and repair      setup +0.07 ps, hold +2.76 ps, 2,187 hold buffers
port registers after the tree  847 within 20.6 ps of the mean at SS
first global route             no overflow, setup -210.38 ps, hold -58.20 ps
after repair at global route   setup +0.02 ps, hold +2.24 ps, 173 hold buffers, largest move 6.2 um
detailed route                 21,133, 5,297, 4,436, 188, 45 violations after passes 0 to 4, 0 after pass 18 (2 h 27 min)
final report                   setup -13.44 ps, hold -10.51 ps (one SPEF), 63% utilization
=============================  ================

Sign-off of the throughput RTL's route (run row-signoff-3)
----------------------------------------------------------

``signoff run signoff/cabac_row.toml -j 10`` on the finished route of
row-route-14, whose RTL this commit carries. The checks that had reported
when the session ended:

============ ======== ==================================================
check        result   figure
============ ======== ==================================================
lvs          pass     every item but the stale pending row
equiv        pass     6 of 6
bench        pass     15 of 15
sdc          pass     20 of 20
slack        open     29 of 36
electrical   open     10 of 13
clocks       open     8 of 10
============ ======== ==================================================

::

   fail setup/func/SS: -0.013444 ns (at least 0), u_parser.cand1[11]$_SDFFE_PN0P_/QN to
        u_bin_engine.u_decoder.loop_state[6]$_DFFE_PP_/D; 11 of 11988 endpoints miss, by 0.06487 ns in all
   fail hold/func/SS: -0.010384 ns (at least 0), scan_in[0] to above_read_data_q[0]$_DFF_P_/SI;
        52 of 11988 endpoints miss, by 0.1131 ns in all
   fail hold/func/TT: -0.00387 ns (at least 0), snapshot_rd_data[34] to snapshot_rd_data_q[34]$_DFF_P_/D;
        13 of 11988 endpoints miss
   fail hold/func/FF: -0.005636 ns (at least 0), u_parser.u_ctu_end.one_value[23]$_DFF_P_/QN to
        u_above.u_ram.u_macro/wd_in[23]; 17 of 11988 endpoints miss
   fail slew/func/SS: 8 pins over; worst place12006/A 0.3561 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_out[1]
   fail slew/func/TT (clocks): 80.386 ps (at most 60), u_substream.last_bytes[0]$_DFFE_PP_/CLK; 3 of 5798 pins over
