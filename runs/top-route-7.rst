Top: pass-through pins clear of the strap tiles, tree and global route
======================================================================

The top was placed again with the pass-through pins kept 1.2 um clear of
the M8 strap pairs (0.4 um before), on the engine's clock-tree views of run
row-cts-9 (commit 5149d48, runs top-cts-10 and top-route-7).

Tree (run top-cts-10)
---------------------

Stage 1 of the pass-through bus was tapped 99.8 ps ahead of the top's
mean arrival at the slow corner (45.0 ps at the fast one), and the staging
buffer's clock buffer stayed on ``clknet_4_5_0_core_clk_regs`` (setup
-17.8 ps, hold -47.5 ps before repair). The engines' clock pins stood at
206.5 to 206.9 ps, their registers at 649.5 to 649.9 ps with the views'
mean arrival. After repair setup read +0.77 ps and hold +9.63 ps, with
1,270 hold buffers (+0.077 ps before the last legalization in top-cts-9,
and -11.02 ps after it).

Global route (run top-route-7)
------------------------------

The first route overflowed more than in top-route-6, not less:

::

   M5              591475        228405           38.62%             0 /  1 /  2
   M6             1266884        241742           19.08%             4 /  0 / 409
   M7             1430466        219987           15.38%             0 /  1 /  1
   worst slack max -44.63
   worst slack min -48.61

The congestion report at the end of the route lists four tiles, each one
track over, all on ``ref_in_data`` nets within 7 um of the west die edge:
two with no M6 capacity at y 132.5 and 183.3 um, inside the M8 strap
pairs at 129.7 to 133.3 and 179.7 to 183.3 um, where the stacked vias
onto the engine's M5 straps stand, and two with 4 tracks for 5 wires at
y 162.7 um, among the pins on every third track. The pins themselves now
stand clear of the strap pairs, but the routes from them turn through
those tiles. Where the other 400 or so tracks of the layer total lie was
not read, since the report lists only these four tiles.

The repair after it put in 157 buffers for slew (the legalization after
it moved cells up to 57.8 um) and took setup from -44.63 ps to +2.62 ps by
resizing 68 cells. Hold repair found 642 endpoints, most of them stage 1
data inputs of the pass-through bus (``u_passthrough.stage1_data``), and
took them to +10.01 ps with 467 hold buffers in 2 h 43 min (9,792 s). The
legalization after it, now with the tree stage's reach, placed every
cell this time, but moved cells up to 93.7 um and lengthened the
placement's wire by 6%. The stage's incremental route and its closing
slack had not reported when the session ended, and the run was stopped
there, so the top has no global-route database at this commit either.

The hold work is the stage 1 inputs again. The tree set stage 1 45 ps
ahead of the mean at the fast corner, and the routed clock line moves
that tap, so with ``ref_in`` at no minimum input delay each of those
inputs needs delay cells in the crowded cluster at the west end of the
horizontal arm. Tapping stage 1 a chain stage earlier (122 ps ahead at the
slow corner in this tree's trials) is the next thing to try.
