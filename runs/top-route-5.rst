Top: pass-through pins over the engines
=======================================

In run top-route-4 the 521 ``ref_in`` and 521 ``ref_out`` pins filled every
M4 and M6 track of the 12 um horizontal arm, and global routing overflowed
by 483 tracks at both ends of the arm. At commit 8d3e5a7 the pins take every
other M6 track of the west and east edges, centred on the arm and clear of
the M8 straps, from y 103.3 to 191.6 um on each edge. M6 over the engines
is free, because the engines' abstracts stop at M5. The engines also have
new above-row pins and port registers (run row-cts-7), and the top was
placed and its tree built on the clock-tree views of that engine run
(mean register arrival 453.5 ps slow, 253.6 ps fast).

Clock tree (run top-cts-7)
--------------------------

The trunk balanced the engines' registers at 661.8 ps and the top's at
663.6 ps (slow corner, mean). Stage 1 of the pass-through was tapped after
chain stage 6, 95.9 ps ahead of the mean. Repair added 1,548 hold buffers
(1,336 in top-cts-6) and left setup at +0.22 ps and hold at +9.27 ps.

Global route (run top-route-5)
------------------------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              590300        234389           39.71%             1 /  0 /  1
   M5              591475        229960           38.88%             0 /  1 /  4
   M6             1266884        235995           18.63%             2 /  0 / 565
   M7             1430466        177011           12.37%             0 /  2 / 14
   Total          5188000       1369933           26.41%             3 /  3 / 584
   worst slack max -64.69
   worst slack min -27.78

The overflow did not fall. It moved from the ends of the arm to the pin
columns at the die edges (x below 20 um and above 260 um, y 100 to 190 um),
and 575 of the overflowing tiles name ``ref_out_data`` nets and 297
``ref_in_data`` nets. The vertical arm, the crossing band and the rest of
the die have none. A pin on every other M6 track leaves the track between
two pins as the only room for the wires that turn at the edge, so the pins
next go on every third M6 track, over about 120 um of each edge. The top
was not routed in detail.

Clock tree with the pins on every third track (run top-cts-8)
-------------------------------------------------------------

At commit da540f0 the pass-through pins take every third M6 track. The top
was placed and its tree built on the same engine views (row-cts-7). The
trunk balanced the engines' registers at 661.8 ps and the top's at
662.4 ps (slow, mean), and stage 1 sat 94.9 ps ahead of the mean. Repair
left setup at -1.13 ps and hold at -58.84 ps, at the staging buffer's
write data pins (``wd_in[111]``, ``RSZ-0064``), with 149 hold buffers. The
staging buffer's clock now arrives at 680.1 ps, against 647.1 ps in
top-cts-7, because its own BUFx12 hangs from another leaf, and its pin
channel has no room for the five or so hold buffers an input that the late
clock asks for. The SRAM clock tap has to aim at an arrival, not at the
nearest leaf. Its global route was not run in this pass.
