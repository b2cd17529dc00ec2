Top: staging buffer clock tap by slack, global route on every third M6 track
============================================================================

The top was placed and its tree built on the engine's views of run
row-cts-9 (mean register arrival 443.0 ps behind the clock pin at the slow
corner and 247.0 ps at the fast one), with the pass-through pins on every
third M6 track (commit 65bc419).

Staging buffer clock (run top-cts-9)
------------------------------------

In run top-cts-8 the staging buffer's own BUFx12, hung on the net above its
nearest leaf, came 33 ps later than in top-cts-7 and the SRAM's write data
missed hold by 59 ps, with no room for hold buffers in the pin channel
beside it. The tree hook now tries the nets from that parent up the branch
and keeps the one that leaves the SRAM the best of its worst setup and
worst hold slack, reading the SDC afresh for each trial:

::

   [INFO FLW-0969] u_slice_reader.u_staging.u_macro clock buffer on clknet_4_5_0_core_clk_regs: setup -23.5 ps, hold -26.9 ps.
   [INFO FLW-0969] u_slice_reader.u_staging.u_macro clock buffer on clknet_2_1_1_core_clk_regs: setup -89.3 ps, hold 22.3 ps.
   [INFO FLW-0969] u_slice_reader.u_staging.u_macro clock buffer on clknet_2_1_0_core_clk_regs: setup -115.4 ps, hold 33.7 ps.
   [INFO FLW-0969] u_slice_reader.u_staging.u_macro clock buffer on clknet_1_0_0_core_clk_regs: setup -131.1 ps, hold 38.8 ps.
   [INFO FLW-0970] u_slice_reader.u_staging.u_macro clock buffer stays on clknet_4_5_0_core_clk_regs.

One stage earlier costs the SRAM's write side about 65 ps of setup, so the
buffer stayed where it was, and the repair fixed the hold on the write
data (1,065 hold buffers in all, the last ones on ``wd_in`` pins):

=====================  =========  =========
after tree and repair  top-cts-8  top-cts-9
=====================  =========  =========
setup                  -1.13 ps   -11.02 ps
hold                   -58.84 ps  +9.70 ps
hold buffers           149        1,065
staging SRAM clock     680.1 ps   605.7 ps
=====================  =========  =========

The setup miss of -11.02 ps came with the legalization after repair, which
ended at +0.077 ps.

Global route (run top-route-6)
------------------------------

With the pins on every third track the first route overflowed by 233
tracks, against 584 on every other track (run top-route-5):

::

   M5              591475        224141           37.90%             0 /  1 /  9
   M6             1266884        239225           18.88%             4 /  0 / 224
   Total          5187963       1400775           27.00%             4 /  1 / 233
   worst slack max -76.41
   worst slack min -23.43

The congestion report of that route lists eight tiles, each one track
over, all on pass-through nets (``ref_in_data`` and ``ref_out_data``) and
all within 18 um of the west or east die edge, between y 129 and 159 um,
in tiles that the router gives no capacity on the layer it needs (capacity
0, usage 1). None lies in the vertical arm.

The repair at global-route parasitics then fixed 232 slew violations with
150 buffers (the legalization after it moved cells up to 57.5 um), setup
on 179 endpoints to +0.37 ps, and hold on 526 endpoints to +10.04 ps, with
the 10 ps margin, with 946 hold buffers in 73 minutes, working through the
pass-through stage 1 inputs. The legalization after it failed:

::

   [INFO DPL-0034] Detailed placement failed on the following 22 instances:
   [INFO DPL-0035]  hold15816
   [INFO DPL-0035]  input570
   [ERROR DPL-0036] Detailed placement failed.

The failed cells are hold buffers and ``ref_in`` port buffers of the stage 1
cluster, which the tree stage already legalizes with a reach of 2,000
sites and 100 rows for the same reason. The route hook now uses that reach
too. The stage wrote no database, so the top has no global-route database
at this commit and the run is to be repeated.
