Top: stage 1 clocked early, scan chains by clock branch
=======================================================

The top's clock tree stage of top-cts-3 ended with 6,589 hold cells, and
its global route overflowed by 2,500 tracks at the west end of the
horizontal arm, where most of those cells stood (run top-route-3). These
runs find where the hold repairs come from and remove their causes. All
three use the engine views of row-cts-3 and the RTL of cfbc6bc.

Pass-through stage 1
--------------------

``ref_in`` has no minimum input delay, and the register that the SDC counts
from sits about 40 ps before the mean at the fast corner, so each of the
521 stage 1 flops needed about 120 ps of hold. Run top-cts-4 moved the
subtrees that clock only stage 1 onto a line of BUFx12 from an earlier
stage of the root chain. Its hold repair still took 6,076 cells, and read
afresh, stage 1 spread from 605 to 730 ps at the slow corner, because the
subtree roots stood at different depths of the tree (one was a leaf
buffer). Run top-cts-5 takes the 40 stage 1 leaves off the tree instead and
drives them from four BUFx16 in groups by position. The stage is listed
under ``[[timing.offset]]`` in the sign-off configuration.

Scan inputs
-----------

Of top-cts-4's hold cells, 3,354 sat on scan inputs (1,884 in the snapshot
store, 1,470 in the syntax writer). The stitcher ordered flops by gate
depth and then in bands of ten rows across the whole die, so a chain
stepped between clock gates, and once from a stage 1 flop into the store,
at every few flops:

::

   284.9 ^ u_passthrough.stage1_data[58]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   472.8 ^ u_snapshot_store.pending_slot[3][1]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
   -27.4   slack (VIOLATED)   after one HB4xp67

Chains now take one clock branch (the flops behind one clock gate, the
ungated flops, or stage 1) at a time, in the order of the branches'
centres.

Balance with the engines
------------------------

Read before the chain, the engine pins stood at 261 ps at the slow corner,
and at 208 ps once the chain was in. The clock port's driving cell sees the
trunk and the top's tree on one net, and the chain takes the tree's long
root wire off it. The pins are now read again after every round of the
chain.

Results
-------

=============================== ============ ============ ============
figure                          top-cts-3e   top-cts-4    top-cts-5
=============================== ============ ============ ============
hold endpoints repaired         not recorded 6,176        1,035
hold cells                      6,589        6,076        1,557
on scan inputs                  not counted  3,354        not counted
setup after repair              -42.00 ps    +0.15 ps     +0.46 ps
hold after repair               -44.77 ps    -44.77 ps    +8.20 ps
BUFx2 in the root chain         10           10           8
engine registers, slow / fast   689 / 386    689 / 386    690 / 387
top registers, slow / fast      747 / 384    745 / 383    701 / 360
stage 1 ahead of the mean       none         106 / 40     107 / 47
=============================== ============ ============ ============

The balance and stage 1 figures are the stage's own, read in its session
before the final legalization. Read afresh from top-cts-4's database, the
top's registers stood at 768 ps (gated) and 775 ps (ungated) at the slow
corner, 20 to 80 ps later than the session's read. The staging SRAM still
hung on a leaf 32.4 um from its pin in top-cts-5 (slew 73 ps at the slow
corner), so its clock now comes from a BUFx12 beside the pin (run
top-cts-6). top-cts-5's database was lost before its global route.

Global route
------------

Run top-route-4 routes top-cts-6's database in 30 minutes (top-route-3
took about five minutes a congestion round and was stopped):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              547795        182542           33.32%             2 /  0 / 14
   M3              761097        335123           44.03%             0 /  2 /  4
   M4              590300        228865           38.77%             3 /  0 / 22
   M5              591478        234698           39.68%             0 /  2 /  8
   M6             1266884        218574           17.25%             8 /  0 / 413
   M7             1430466        126772            8.86%             0 /  3 / 22
   Total          5188020       1326574           25.57%            13 /  7 / 483

The overflow sits at the two ends of the horizontal arm, where the 521
``ref_in`` pins enter the 12 um arm on the west edge and the ``ref_out``
pins leave it on the east edge (96 and 45 tracks in the end tiles of the
congestion map). The vertical arm and the crossing band have none. Setup
read -180.79 ps and hold -3.19 ps at global-route parasitics before repair,
and +0.51 ps and +10.00 ps after it (149 setup endpoints, 36 hold buffers).
The pass-through pins need a longer stretch of the west and east edges,
over the engines on M6, which is a floorplan change for the next pass.
