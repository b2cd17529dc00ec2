Top: wider arm, engine trunk and a balanced register tree
=========================================================

These runs place the top in the 72 um arm (DR-18) on the engine's views
after its tree (pins of row-route-3, commit 038cb66), and build its clock
tree with the structure now in the plan: the engine pins on a trunk of
their own, the top's registers on the tree builder's tree behind a BUFx2
chain that brings their mean arrival to the engines' registers.

Placement
---------

With the arm at 72 um the placed design area is 65,508 um2 and the worst
placed slack -105.9 ps (commit 038cb66), on the snapshot store's pending
address into its word-valid flags, where the 56 um arm gave -363.6 ps on
the syntax writer's AW request (run top-cts-2). With that request registered
(commit cfbc6bc, run top-place-8) the worst placed slack is -102.42 ps,
from ``u_row3`` into the west snapshot buffer, and the TNS -9.34 ns against
-22.59 ns. The placer leaves the south third of the arm, below the store,
nearly empty.

Clock tree
----------

In top-cts-2 the engine pins and the top's 148 clock gates shared the tree
builder's macro tree. The builder placed every gate 560 ps late, to match
the engines' insertion delay, and the top's registers spread from 408 to
1,042 ps. Now the engine pins and the SRAM clock pins are held off the tree.
After the tree a trunk of two BUFx12 runs from the pin to a BUFx24 at the
cross, which drives one BUFx12 beside each engine pin. The top's tree is
then moved behind a BUFx2 chain until its mean arrival meets the engine pin
plus the engine's mean register arrival (481.4 ps at the slow corner,
264.6 ps at the fast one, written with the engine's views).

============================== ============ ============ ============
figure                         3a           3b           3d
============================== ============ ============ ============
engine pin drivers             one BUFx24   BUFx12 each  BUFx12 each
engine pin slew (slow)         202 ps       43 ps        43 ps
engine pin arrival (slow)      213 ps       208 ps       208 ps
BUFx2 in the chain             9            9            10
engine registers, slow         708.2 ps     703.9 ps     740.1 ps
top registers (mean), slow     717.3 ps     717.3 ps     739.4 ps
engine registers, fast         416.3 ps     394.8 ps     403.9 ps
top registers (mean), fast     370.3 ps     370.3 ps     381.5 ps
============================== ============ ============ ============

Run 3a was stopped for the slew. Within one session, the engine pins'
arrival read through the path iterator, and once through a report, moved
by up to 300 ps between two reads with nothing changed between them, after
the mean arrival had been taken (a study on an older placement inserted 20
stages where 11 were due). The same database read afresh agreed with the
first read. The engine pins are now read once, before the chain is added.

Hold repair
-----------

Run 3b stopped in hold repair at the buffer limit:

::

    [INFO RSZ-0046] Found 4932 endpoints with hold violations.
       0 | ... | -118.289 | -56743.523 | u_passthrough.stage1_data[236]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 10497 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The ref_in budget has no minimum input delay, counted from a reference
register that the SDC picks at the slow corner's mean. At the fast corner
that register stands about 40 ps before the fast mean (394.7 against
434.3 ps in a study), and the stage 1 cluster at the west end of the arm
stood after the mean, so each of its 521 inputs needed about 120 ps, and
BUFx2 gives 13 ps at the fast corner. Run 3c gave stage 1 a tree of its own
fed from the root with a chain of its own, but the stage 1 arrival read in
the session was again wrong (428.8 ps against 567.2 ps in a fresh report at
the fast corner) and the long tap wire made the cluster later still (hold
-155.9 ps, buffer limit again). That tree was removed.

Run 3d leaves stage 1 on the tree and frees the kit's delay cells
(HB1xp67 to HB4xp67, about 35 ps each at the fast corner for HB4xp67) for
hold repair. Repair then finished without reaching the buffer limit:

::

    [INFO RSZ-0046] Found 5513 endpoints with hold violations.
       0 | ... | -121.336 | -57708.969 | u_passthrough.stage1_data[236]$_DFF_P_/D
    final | ... |  -68.023 |  -6133.226 | u_slice_reader.u_staging.u_macro/wd_in[97]

The staging buffer's write data kept -68 ps. Detailed placement then
failed on two ref_in port buffers (DPL-0036), which found no site within
500 sites of the crowded stage 1 cluster. The last legalization now reaches
2,000 sites.

Run 3e (commit cfbc6bc, with the syntax writer's AW request registered,
placed again as top-place-8) completed the stage:

::

    [INFO FLW-0950] 10 BUFx2 at the root of the top's tree, ...
    [INFO FLW-0951] After balancing, slow corner: engine registers at 742.4 ps, top registers at 745.2 ps (mean).
    [INFO FLW-0951] After balancing, fast corner: engine registers at 404.5 ps, top registers at 382.9 ps (mean).
    [INFO RSZ-0046] Found 6271 endpoints with hold violations.
    worst slack max -42.00
    worst slack min -44.77
    tns max -902.24

Setup repair took the worst slack from -265.6 ps (a clock gate enable) to
-0.3 ps before hold repair, which then cost setup again. Hold repair placed
6,589 cells, 6,587 of them delay cells, and left -44.7 ps on the staging
SRAM's write data, whose clock pin joins a leaf 32.5 um away (clock slew
107.9 ps there). The engine pins read 208 ps in the report after the SDC is
read again with the tree built, against 261 ps read before the chain. A
fresh session on the stage's database, with the SDC read after the tree
and placement parasitics, agrees with the later read:

============ ============ ================== ===================
corner       engine pins  engine registers   top registers (mean)
============ ============ ================== ===================
slow         207.8 ps     689.2 ps           747.1 ps
fast         121.7 ps     386.3 ps           383.6 ps
============ ============ ================== ===================

So the chain is about two stages too long at the slow corner, where the
top's registers stand 58 ps after the engines', and balanced at the fast
corner. The first read, taken on the stage's own SDC before the tree's
SDC is read again, is the one that was off; the cause was not found. The
next run reads the SDC with the tree built before it measures.

Global route
------------

The global route of that database (commit cfbc6bc, eight threads, M6 at
its full count) was still in its extra iterations after 50 minutes, at
about five minutes an iteration, and was stopped at iteration 22 of 30
when this work landed. Its congestion reports, summed by place:

============ ======= ================ ============ =============
report       total   horizontal arm   over the     vertical arm
                     beside spine     engines
============ ======= ================ ============ =============
iteration 5  3,614   1,397            2,202        15
iteration 20 2,775   1,725            1,047        3
============ ======= ================ ============ =============

The vertical arm is nearly clear; what remains lies in the 12 um
horizontal arm outside the spine and over the engines, where M6 is the
only horizontal layer.

Not checked in these runs: the top's repair at global route, its detailed
route, and the clock pin slew limit at the typical corner.

