run,level,source,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,cells,record
adder-platform,cabac_row,2de7e06 + parser edits,floorplan (repair stopped),-88,-82,,,,6761,41278,row-adder-map.rst
adder-abc,cabac_row,2de7e06 + parser edits,floorplan,0.01,0,,,,6991,43371,row-adder-map.rst
row-place-1a,cabac_row,2de7e06 + parser edits,detailed placement,-309.6,-720.7,19.8,13.9% gpl tiles,,7645,43053,row-place-1.rst
row-place-1,cabac_row,2de7e06 + parser edits,detailed placement,-205.2,-124.0,5.4,14.0% gpl tiles,,7494,41839,row-place-1.rst
top-place-1a,cabac_array,c75d493,global placement failed (GPL-0305),,,,,,,35931,top-place-1.rst
top-place-1b,cabac_array,c75d493,global placement stopped (routability mode diverged),,,,5.2% gpl tiles,,,35931,top-place-1.rst
top-place-1c,cabac_array,c75d493,detailed placement failed (DPL-0033),-555.1,-447.9,,,,,35931,top-place-1.rst
top-place-1,cabac_array,c75d493,detailed placement,-542.7,-418.4,-301.8,0.222 gpl overflow,,61631,35931,top-place-1.rst
row-place-2,cabac_row,57ed78b,detailed placement,-166.2,-38.2,19.9,14.3% gpl tiles,,7844,45263,row-place-2.rst
row-place-2t,cabac_row,57ed78b,detailed placement (trial: hard pin channels),-190.6,-30.6,,14.5% gpl tiles,,7842,45263,row-place-2.rst
top-place-2t,cabac_array,57ed78b,detailed placement failed (DPL-0033: end caps in hard blockage); figures after repair,-367.1,-227.3,-299.4,0.195 gpl overflow,,,35473,top-place-2.rst
top-place-2,cabac_array,57ed78b,global placement failed (GPL-0305),,,,0.85 gpl overflow,,,35473,top-place-2.rst
row-place-3,cabac_row,f27d71f,detailed placement,-190.6,-30.6,2.5,14.5% gpl tiles,,7842,45263,row-place-3.rst
top-place-3a,cabac_array,f27d71f,global placement diverged without timing-driven mode (ended at iteration 590),,,,0.86 gpl overflow,,,35473,top-place-3.rst
top-place-3,cabac_array,19f775f (top RTL of f27d71f),detailed placement (global placement stopped at 0.25),-1472.1,-4429.1,-301.7,0.248 gpl overflow,,61666,35473,top-place-3.rst
top-place-4a,cabac_array,f27d71f (iop database of top-place-3),global placement trial: 512 by 512 bins (diverged),,,,0.218 gpl overflow,,,35473,top-place-4.rst
top-place-4b,cabac_array,f27d71f (iop database of top-place-3),global placement trial: ref port cells fixed (diverged),,,,0.218 gpl overflow,,,35473,top-place-4.rst
top-place-4c,cabac_array,f27d71f (iop database of top-place-3),global placement trial: pass-through flops free (diverged),,,,0.195 gpl overflow,,,35473,top-place-4.rst
top-place-4d,cabac_array,f27d71f (iop database of top-place-3),global placement trial: core over the engines (diverged),,,,0.187 gpl overflow,,,35473,top-place-4.rst
top-place-4e,cabac_array,f27d71f (iop database of top-place-3),global placement trial: blockages hard and rows cut (no change),,,,0.218 gpl overflow,,,35473,top-place-4.rst
top-place-4f,cabac_array,f27d71f (iop database of top-place-3),global placement trial: target density 0.70 and 0.75 (diverged),,,,0.192 gpl overflow,,,35473,top-place-4.rst
top-place-4g,cabac_array,f27d71f (iop database of top-place-3),global placement trial: channels filled (stalled),,,,0.276 gpl overflow,,,35473,top-place-4.rst
top-place-4h,cabac_array,f27d71f (iop database of top-place-3),global placement trial: pin density adjustment off (diverged),,,,0.182 gpl overflow,,,35473,top-place-4.rst
top-place-4i,cabac_array,f27d71f (iop database of top-place-3),global placement trial: 256 by 256 bins (diverged),,,,0.132 gpl overflow,,,35473,top-place-4.rst
top-place-4j,cabac_array,f27d71f (iop database of top-place-3),global placement trial: 128 by 128 bins (converged),,,,0.099 gpl overflow,,,35473,top-place-4.rst
top-place-4,cabac_array,e7ee8e7 + flow SDC and settings of 930cf8d,detailed placement (timing-driven global placement to 0.1),-360.2,-140.8,-300.4,0.100 gpl overflow,,61484,34830,top-place-4.rst
top-cts-1a,cabac_array,e7ee8e7 + 930cf8d (database of top-place-4),clock tree stopped in repair (engine pins on register leaf nets: slew 5.5 ns; registers 322 to 2548 ps),-1813.8,-4922.3,,,,,34830,top-route-1.rst
top-place-5,cabac_array,4f7d33a + 930cf8d,detailed placement (timing-driven global placement to 0.1),-229.2,-93.6,-297.2,0.100 gpl overflow,,61446,34663,top-route-1.rst
top-cts-1,cabac_array,4f7d33a + 930cf8d,clock tree and repair (placement parasitics; registers 315 to 728 ps),-3.1,-0.006,-3.0,,,61837,34663,top-route-1.rst
top-route-1a,cabac_array,4f7d33a + 930cf8d,global route stopped by a signal after pin access,,,,,,,34663,top-route-1.rst
top-route-1b,cabac_array,4f7d33a + 930cf8d,global route stopped by hand in congestion iteration 4 of 30,,,,,,,34663,top-route-1.rst
top-route-1c,cabac_array,4f7d33a + 930cf8d,global route stopped by hand (non-default rules disabled round after round; overflow stayed),,,,,,,34663,top-route-1.rst
top-route-1,cabac_array,4f7d33a + 930cf8d (own session on 4_cts.odb),global route with congestion allowed (no non-default rules; no repair),-227.3,-21.1,-95.4,46223 grt overflow (272 in the vertical arm),,61837,34663,top-route-1.rst
row-place-4,cabac_row,4fe68aa,detailed placement (slow and fast corners),-416.1,-162.6,0.3,14.2% gpl tiles,,7875,45586,row-place-4.rst
row-cts-1,cabac_row,4fe68aa,clock tree and repair,-46.4,-0.15,9.7,,,8174,45586,row-route-1.rst
row-route-1a,cabac_row,4fe68aa,global route stopped (25% derate; not converging),,,,924 tracks in 430 tiles,,,45586,row-route-1.rst
row-route-1b,cabac_row,4fe68aa,global route stopped (10% derate; not converging),,,,1 or 2 tracks in 18 to 20 tiles,,,45586,row-route-1.rst
row-route-1c,cabac_row,4fe68aa,global route with overflow; stopped in the stage's incremental route,,,,42 tracks,,,45586,row-route-1.rst
row-route-1d,cabac_row,4fe68aa,global route failed (GRT-0116 in the stage's last incremental route),,,,42 tracks,,,45586,row-route-1.rst
row-route-1,cabac_row,4fe68aa,detailed route stopped at the 14 GB memory limit in its first iteration; figures from global route,-105.0,-13.7,-5.2,47 tracks,19642 (router at 90% of iteration 0),8174,45586,row-route-1.rst
row-place-5a,cabac_row,81a96d9,detailed placement failed (DPL-0033: end caps inside the corner blockage),,,,,,,46260,row-cts-2.rst
row-place-5,cabac_row,81a96d9,detailed placement,-205.2,-69.4,0.4,,,7860,47405,row-cts-2.rst
row-cts-2,cabac_row,81a96d9,clock tree and repair (4976 hold buffers; setup lost in legalization),-136.9,-2.69,9.3,,,,,row-cts-2.rst
top-route-2a,cabac_array,81a96d9 (placed engine views),global route study: snapshot pins south,,,,27336 grt overflow,,,38864,top-route-2.rst
top-route-2b,cabac_array,81a96d9 (placed engine views),global route study: M6 at its full count,,,,9958 grt overflow,,,38864,top-route-2.rst
top-route-2,cabac_array,a96ad5e (engine pins of a96ad5e),global route study: snapshot pins east and ref pins in the arm,,,,815 grt overflow,,,38864,top-route-2.rst
row-cts-2b,cabac_row,a96ad5e,clock tree and repair with a second setup pass (3845 hold buffers),0.16,0.0,9.9,,,,,row-route-2.rst
row-route-2a,cabac_row,a96ad5e,global route (snapshot pins east; zero minimum input delay),-1015.5,-110.1,-93.9,3536 grt overflow,,,,row-route-2.rst
top-place-6,cabac_array,838ad64 (engine views after its tree),detailed placement,,,,,,65515,46623,top-cts-2.rst
top-cts-2,cabac_array,838ad64 (engine views after its tree),clock tree stopped (DPL-0036: 1024 cells unplaced after repair; registers 408 to 1042 ps),0.3,-13.9,-116.9,,,,46623,top-cts-2.rst
row-place-6a,cabac_row,fd59e71,detailed placement failed (DPL-0036: 1073 cells; half-density corner 40 by 56 um),,,,,,,46260,row-route-2.rst
row-cts-2c,cabac_row,be83aea,clock tree and repair with a second setup pass (2775 hold buffers),0.16,0.0,9.5,,,,,row-route-2.rst
row-route-2,cabac_row,be83aea,global route (30 ps minimum input delay; no repair),-450.0,-23.7,-109.3,921 grt overflow,,,,row-route-2.rst
row-route-2r,cabac_row,2cf6c8b,global route with repair stopped (repair_design in incremental route gave no iteration in 25 minutes),,,,921 grt overflow,,,,row-route-2.rst
row-cts-3,cabac_row,038cb66,clock tree and repair with a second setup pass (2983 hold buffers; snapshot pins on every third track),0.04,0.0,7.98,,,8320,,row-route-3.rst
row-route-3a,cabac_row,038cb66,global route (10% derate) before repair,-201.96,,-30.86,0 grt overflow,,,,row-route-3.rst
row-route-3,cabac_row,038cb66,global route with repair and incremental route (congestion after 400 hold buffers); detailed route stopped in iteration 3,-232.18,-1.12,-1.59,congestion after incremental route,31148 (router after iteration 2),,,row-route-3.rst
row-route-4,cabac_row,86c9d96,global route at 25% derate with slew and setup repair and a second full route (no hold repair),-338.11,-3.79,-147.37,1047 grt overflow (791 before repair),,,,row-route-3.rst
top-place-7,cabac_array,038cb66 (engine views of row-cts-3),detailed placement in the 72 um arm,-105.9,-22.59,,,,65515,,top-cts-3.rst
top-cts-3a,cabac_array,038cb66,clock tree stopped (engine pins on one BUFx24: 202 ps slew),,,,,,,,top-cts-3.rst
top-cts-3b,cabac_array,038cb66 + per-engine pin buffers,clock tree stopped in hold repair (RSZ-0060 after 10497 buffers; pass-through stage 1),,,-55.5,,,,,top-cts-3.rst
top-cts-3c,cabac_array,038cb66 + own stage 1 tree,clock tree stopped in hold repair (RSZ-0060; stage 1 -155.9 ps),,,-60.8,,,,,top-cts-3.rst
top-cts-3d,cabac_array,86c9d96,clock tree stopped in detailed placement (DPL-0036: two ref_in port buffers; staging SRAM hold -68.0 ps),,,-68.0,,,,,top-cts-3.rst
top-place-8,cabac_array,cfbc6bc (engine views of row-cts-3),detailed placement in the 72 um arm (syntax writer's AW request registered),-102.42,-9.34,,,,65426,,top-cts-3.rst
top-cts-3e,cabac_array,cfbc6bc,clock tree and repair (6589 hold cells; staging SRAM hold),-42.00,-0.90,-44.77,,,,59236 instances,top-cts-3.rst
top-route-3,cabac_array,cfbc6bc,global route stopped in extra iteration 22 of 30 (congestion report at iteration 20),,,,2775 grt overflow at iteration 20 (1725 horizontal arm; 3 vertical arm),,,,top-cts-3.rst
row-cts-5,cabac_row,86c9d96 + hold margin 3 ps,clock tree and repair on row-route-4's placement (2294 hold buffers),0.04,0.0,-7.03,,,,,row-route-5.rst
row-route-5,cabac_row,86c9d96 + hold margin 3 ps,global route at 25% derate with repair and a second full route,-319.65,-11.0,-111.63,830 grt overflow (361 before repair),,,,row-route-5.rst
row-grt-a,cabac_row,row-cts-3 database,global route study: derate M2 .45 M3 .35 M4 .15 M5 .15 with pin access (no repair),-523.21,-248.0,-118.71,2683 grt overflow,,,,row-route-5.rst
row-grt-b,cabac_row,row-cts-3 database,global route study: derate M2 .40 M3 .15 M4 .10 M5 .10 (no repair),-592.46,-28.3,-36.76,318 grt overflow,,,,row-route-5.rst
row-place-7,cabac_row,fca2f81,detailed placement with read and write snapshot data pins alternating (placed utilization 58.6%),,,,,,,47224,row-route-5.rst
row-cts-6,cabac_row,fca2f81,clock tree and repair (3234 hold buffers; 1134 on input port paths),0.09,0.0,1.17,,,,,row-route-5.rst
top-cts-4,cabac_array,e49432a + stage 1 subtrees on an early line (engine views of row-cts-3),clock tree and repair (6076 hold cells; 3354 on scan inputs),0.15,0.0,-44.77,,,,,top-cts-4.rst
top-cts-5,cabac_array,1c3ef5e without the staging SRAM clock buffer (engine views of row-cts-3),clock tree and repair (1557 hold buffers; stage 1 leaves in four groups; chains by clock branch),0.46,0.0,8.20,,,,,top-cts-4.rst
top-cts-6,cabac_array,1c3ef5e (engine views of row-cts-3),clock tree and repair (1336 hold buffers; staging SRAM clock 682 ps with 33 ps slew from its own BUFx12),0.46,0.0,9.97,,,,,top-cts-4.rst
top-route-4,cabac_array,1c3ef5e (engine views of row-cts-3),global route with repair at global-route parasitics (36 hold buffers),0.51,0.0,10.00,483 grt overflow before repair (ref_in and ref_out pins at the ends of the horizontal arm; 413 on M6),,,,top-cts-4.rst
row-route-6,cabac_row,fca2f81 (detailed route stopped after five passes by DETAILED_ROUTE_END_ITERATION=4),global route with M2 derated most and repair; detailed route,-694.17,-38.1,-46.63,224 grt overflow (165 before repair),9261,,,row-route-5.rst
row-signoff-1,cabac_row,fca2f81 (database of row-route-6),sign-off run stopped before its verdict (structure electrical clocks slack routing lvs failing; 16 checks passing; drc ir gatesim mutants not reported),-768.48,,-49.19,,65 LVS shorts,,,row-signoff-1.rst
row-cts-7,cabac_row,8d3e5a7 flow before the row-segment fix,clock tree and repair with port registers held beside their pins (1830 hold buffers; free-running branch one stage shorter; port registers worst 55.4 ps from the mean),0.14,0.0,2.76,,,,,row-route-7.rst
row-route-7,cabac_row,8d3e5a7 flow before the row-segment fix,global route stopped before repair (syntax port registers west of the FIFO),-312.80,,-35.55,149 grt overflow (146 over the syntax FIFO; none at the inner corner),,,,row-route-7.rst
row-cts-8,cabac_row,00bf757,clock tree and repair (1698 hold buffers; 846 port registers mean 5.6 ps and worst 43.0 ps from the mean at SS),0.30,0.0,2.82,,,,,row-route-7.rst
row-route-8,cabac_row,route hook of 8d3e5a7 on the tree of row-cts-8,global route with repair and a second full route,-360.45,-13.6,-312.34,952 grt overflow after repair (185 before),,,,row-route-7.rst
top-cts-7,cabac_array,8d3e5a7 (engine views of row-cts-7),clock tree and repair (1548 hold buffers; engine registers 661.8 ps and top registers 663.6 ps mean at SS),0.22,0.0,9.27,,,,,top-route-5.rst
top-route-5,cabac_array,8d3e5a7 (engine views of row-cts-7),global route with pass-through pins on every other M6 track over the engines,-64.69,,-27.78,584 grt overflow (565 on M6; all in the pin columns at the west and east die edges),,,,top-route-5.rst
row-route-10,cabac_row,8ed8c51 (tree of row-cts-8),global route with repair and incremental re-route; stopped in hold repair at the end of the session,-186.43,-13.5,-214.63,185 grt overflow before repair (inner corner),,,,row-route-7.rst
top-cts-8,cabac_array,da540f0 (engine views of row-cts-7),clock tree and repair with pass-through pins on every third M6 track (149 hold buffers; staging SRAM write data hold unrepaired),-1.13,,-58.84,,,,,top-route-5.rst
row-cts-9,cabac_row,a3fbf8c (merged engine RTL; flow of 0068967),clock tree and repair (1934 hold buffers; 846 port registers mean 10.4 ps and worst 78.9 ps from the mean at SS),0.11,0.0,1.73,,,8005,46404,row-route-11.rst
top-cts-9,cabac_array,65bc419 (engine views of row-cts-9),clock tree and repair with the staging buffer clock tap chosen by slack (1065 hold buffers; staging SRAM clock 605.7 ps; largest legalization move 10.8 um),-11.02,-0.022,9.70,,,,,top-route-6.rst
row-cts-10,cabac_row,c02692e (flow; RTL of a3fbf8c; placement of row-cts-9),clock tree and repair with clock gates of late port register banks moved up (1965 hold buffers; 846 port registers mean 4.6 ps and worst 27.4 ps from the mean at SS),0.11,0.0,2.59,,,,,row-route-11.rst
row-route-11,cabac_row,e6da46d (tree of row-cts-9),global route with clock tree cells held through repair; detailed route stopped in its fifth pass,-328.44,-7.8,-3.39,112 grt overflow before repair,18232 (router after pass 3),,,row-route-11.rst
top-route-6,cabac_array,65bc419 (engine views of row-cts-9),global route with repair; legalization after hold repair failed (DPL-0036: 22 hold and ref_in port buffers); figures of the first route,-76.41,-4.34,-23.43,233 grt overflow before repair (224 on M6; pass-through pins at the die edges),,,,top-route-6.rst
row-route-12,cabac_row,c02692e (tree of row-cts-10),global route with clock tree cells held through repair (243 hold buffers; last legalization moved cells up to 31.4 um); no detailed route,-455.34,-7.47,0.09,112 grt overflow before repair,,,,row-route-11.rst
row-cts-12,cabac_row,9c0c1a4 (RTL of a3fbf8c; every other row of the inner corner blocked),clock tree and repair (1999 hold buffers; 846 port registers mean -0.1 ps and worst -35.3 ps from the mean at SS),0.14,0.0,3.08,,,8301,,row-route-13.rst
top-cts-10,cabac_array,5149d48 (engine views of row-cts-9; pass-through pins 1.2 um clear of the M8 strap pairs),clock tree and repair (1270 hold buffers; staging SRAM clock 606.7 ps),0.77,0.0,9.63,,,,,top-route-7.rst
row-route-13,cabac_row,9c0c1a4 (tree of row-cts-12),global route with repair (52 hold buffers; largest legalization move 3.6 um); detailed route clean after eight passes; finished without repair on the routed database (final report with one SPEF),-42.22,,-19.03,0 grt overflow before repair,0,8456,52932,row-route-13.rst
row-cts-13,cabac_row,7ed5620 (RTL of the throughput branch at 3.135 bins per cycle; floorplan of 9c0c1a4),clock tree and repair (2187 hold buffers; 847 port registers mean -4.4 ps and worst -20.6 ps from the mean at SS),0.07,0.0,2.76,,,,,row-route-13.rst
row-route-14,cabac_row,7ed5620 (tree of row-cts-13),global route with repair (173 hold buffers; largest legalization move 6.2 um); detailed route clean after 19 passes at four threads; finished without repair on the routed database (final report with one SPEF),-13.44,,-10.51,0 grt overflow before repair,0,8608,,row-route-13.rst
row-signoff-2,cabac_row,9c0c1a4 (routed database of row-route-13),signoff run: drc lvs routing clocks ir power equiv gatesim bench coverage mutants pass; slack 31 of 36 and electrical 10 of 13 open,-42.2,-0.305,-13.5,,0,,,row-route-13.rst
top-route-7,cabac_array,5149d48 (tree of top-cts-10),global route with repair (figures of the first route); setup repaired to +2.62 ps; hold repaired on 642 endpoints to +10.01 ps with 467 buffers (legalization moved cells up to 93.7 um); stopped in its incremental route at the end of the session,-44.63,-1.66,-48.61,412 grt overflow before repair (409 on M6; ref_in routes by the west die edge),,,,top-route-7.rst
row-signoff-3,cabac_row,7ed5620 (routed database of row-route-14),signoff run: drc lvs routing equiv gatesim bench coverage mutants ir power pass; slack 29 of 36 and electrical 10 of 13 and clocks 8 of 10 open,-13.4,-0.065,-10.4,,0,,,row-route-13.rst
row-eco-1,cabac_row,ae2292d (routed database of row-route-14),routed repair in the fill stage (3 port buffers; 1 clock pin buffer; 2 slew buffers; 14 resized; 416 hold buffers) with kept wires and the touched nets and their row neighbours routed again from the saved guides; stopped at 791293 violations at 30% of the first detailed-route pass,-13.44,,-23.33,,791293 (stopped),,,row-eco.rst
row-eco-2,cabac_row,17954a6 (routed database of row-route-14),routed repair as row-eco-1 with every wire routed again in detail from the saved guides and the incremental route's; detailed route clean after 9 passes; new nets on detours across the port edge,-262.52,-1.804,-14.19,,0,,,row-eco.rst
row-eco-3,cabac_row,f4edce6 (routed database of row-route-14),routed repair (85 resized; 416 hold buffers; setup margin 10 ps) then a full global route with the route stage's layer adjustments (0 overflow) and a full detailed route (clean after 27 passes; 96 min at eight threads); final report before threshold swaps,-13.80,-0.035,-7.50,0 grt overflow,0,,,row-eco.rst
row-eco-4,cabac_row,74b02a6 (final stage of row-eco-3),7 threshold swaps to SLVT before the final report with no net routed again; a swapped flop launches a scan path that then misses hold at SS,6.43,0.0,-15.59,,0,,,row-eco.rst
top-cts-11,cabac_array,ae2292d (engine views of row-route-14; stage 1 tap aimed 160 ps ahead),clock tree and repair (1292 hold buffers; stage 1 153.8 ps ahead of the mean at SS and 72.7 ps at FF),0.27,0.0,9.51,,,,,top-route-8.rst
top-route-8,cabac_array,ae2292d (tree of top-cts-11),global route with repair (122 slew buffers; 51 resized; 13 hold buffers after RSZ-0064; largest legalization move 52.1 um; figures of the first route and then after repair),-59.21,,-38.39,147 grt overflow before repair (145 on M6; one tile listed by the west die edge),,,,top-route-8.rst
row-signoff-4,cabac_row,74b02a6 (database of row-eco-4),signoff run without the rtl verdict (still running when stopped for landing): lock placement grid size structure design equiv crossings corners macros power bench coverage ir gatesim mutants exceptions constrained sdc clocks pass (clocks has a stale pending row); lvs routing drc parasitics fail on 29 nets that the threshold swaps left without wires and on rule markers of the repair's detailed route; slack 29 of 36 and electrical 11 of 13 open,-12.6,,-15.6,,11139 V1.M2.EN.2 and others,,,row-eco.rst
top-route-9,cabac_array,ae2292d with DETAILED_ROUTE_END_ITERATION=1 on the command line (global route of top-route-8),detailed route of two passes (26271 then 5265 violations; 122 min at seven threads); stopped in the fill stage for landing,,,,,5265,66096,,top-route-8.rst
row-cts-14,cabac_row,745d8b6 (rebuilt from synthesis in an empty build folder),clock tree and repair (as row-cts-13 to the hundredth of a ps),0.07,0.0,2.76,,,,,row-route-15.rst
row-route-15,cabac_row,745d8b6 (tree of row-cts-14),global route with port buffers put in before the route and 12 ps repair margins (47 slew and 646 hold buffers; setup +1.12 and hold +10.15 ps estimated); detailed route clean after 13 passes (44 min at eight threads); figures from the fill stage's extraction,-20.55,-0.024,-17.48,0 grt overflow,0,,,row-route-15.rst
row-eco-5,cabac_row,dd8e005 before its last change (route of row-route-15),threshold swaps before the global route state is read; stopped by SIGSEGV in the global router's callback on the first swap,-20.55,,-17.48,,,,,row-route-15.rst
row-eco-6,cabac_row,dd8e005 (route of row-route-15),routed repair (10 threshold swaps with registers held; 345 hold buffers) then a full global route (0 overflow) and detailed route (clean after 13 passes; stage 56 min at eight threads); final report with one SPEF,3.99,0.0,-6.18,0 grt overflow,0,8675,,row-route-15.rst
row-signoff-5,cabac_row,dd8e005 (database of row-eco-6),signoff run to its verdict (SIGNOFF FAIL): 20 checks pass including rtl (first time reached) and setup at every corner; hold -5.2 ps at FF; 3 pins over slew; 3 register clock pins at 63.5 ps at typical; DRC and routing markers from patch shapes dropped by extraction in the fill stage; 2 M2 shapes reported missing from the GDS; stale parasitics pending row,3.99,,-5.19,,11048 V1.M2.EN.2 and others,,,row-route-15.rst
top-cts-12,cabac_array,745d8b6 with ROW_VIEWS on the engine's tree views (row-cts-14),clock tree and repair (1222 hold buffers; stage 1 164.6 ps ahead of the mean at SS and 75.6 ps at FF),-0.12,,9.32,,,,,top-route-10.rst
top-route-10,cabac_array,745d8b6 with the views of top-cts-12,global route with repair (143 slew buffers; 80 resized; largest legalization move 59.8 um; figures after repair); detailed route at five threads stopped in its fourth pass (25767 then 4929 then 3950 violations),-9.26,,4.04,264 grt overflow before repair (263 on M6),3950 (stopped),,,top-route-10.rst
row-eco-7,cabac_row,f47fc68 (route of row-route-15; fill stage redone in a copy of the build folder),routed repair as row-eco-6 with extraction in a session of its own on a copy of the database so the router's patch shapes stay; same repair and routes; final report with one SPEF,3.99,0.0,-6.18,0 grt overflow,0,8675,,row-route-15.rst
row-signoff-6,cabac_row,f47fc68 (database of row-eco-7),signoff run --only routing drc lvs slack electrical clocks parasitics placement: routing drc lvs parasitics placement clean (fail only on stale pending rows); hold -5.19 ps at FF; 3 pins over slew; 3 register clock pins at 63.5 ps at typical,3.99,,-5.19,,0,,,row-route-15.rst
top-route-11,cabac_array,34486c3 (global route of top-route-10 on the engine's tree views of row-cts-14; engine GDS and views of row-eco-7),detailed route clean after 12 passes (76 min at seven threads); finish and GDS; final report with one SPEF (198 slew misses),-10.33,-0.046,2.21,264 grt overflow before repair (from top-route-10),0,8016,,top-route-11.rst
top-signoff-1,cabac_array,58cbd5a (database of top-route-11),signoff run to its verdict (SIGNOFF FAIL; 57 min at seven threads): 19 checks pass including lvs routing grid ir power bench coverage mutants equiv clocks; fail structure and crossings (no entries yet) drc (6838 markers in the spine grid) slack electrical (301 slew pins at SS) gatesim rtl levels,-25.6,,-3.46,,6838 M6.W.2 and V6.S.1-2-3,8016,40502,top-route-11.rst
flat-1,cabac_array,58cbd5a (final netlists and SPEF of top-route-11 and row-eco-7),flat timing of the whole array in sta: slow corner setup -19.7 ps (43 endpoints) and hold +18.8 ps; fast corner hold -5.2 ps (4 endpoints inside the engines),-19.7,-0.264,-5.2,,,,,top-route-11.rst
top-eco-1,cabac_array,d6a9211 (route of top-route-11),routed repair (58 port buffers; 134 slew buffers; 29 threshold swaps; 97 hold buffers; setup +10.32 and hold +10.01 ps before the reroute) and full global route with no overflow; killed by the kernel for lack of memory in the first detailed-route pass,10.32,,10.01,0 grt overflow,,,,top-route-11.rst
row-route-16,cabac_row,58cbd5a (tree of row-cts-14),global route with 3 clock pin buffers (bar 58 ps) and repair (446 threshold swaps; 37 slew and 630 hold buffers); detailed route clean after 9 passes; routed repair with 15 ps hold and 15% slew margins (19 slew and 870 hold buffers; 9 swaps); its reroute stuck at 3 M4 shorts for 17 passes and stopped in the 43rd for memory,-5.55,,-16.54,0 grt overflow,3 (stopped),,,row-route-16.rst
top-eco-2,cabac_array,d6a9211 (route of top-route-11),routed repair as top-eco-1 then full global route (no overflow) and detailed route clean after 15 passes; final report with one SPEF: 95 slew misses (198 before); timing lost in the reroute,-25.92,-0.254,-11.15,0 grt overflow,0,,,top-route-11.rst
top-signoff-2,cabac_array,e51aef9 (database of top-eco-2),signoff run --only slack electrical routing: routing passes; setup -49.7 ps at SS (162 endpoints); output setup -68.7 ps; hold -23.8 ps at FF (121 endpoints; snapshot read bus into u_row3); 169 slew pins at SS; port buffers pass,-49.7,,-23.8,,,,,top-route-11.rst
top-rtl-1,cabac_array,f92f1c1,synthesis and floorplan; signoff run --only rtl on the floorplan database: 32 of 834 outputs and 2315 of 11496 registers and 8 of 2348 macro inputs differ; 31 RTL and 16 netlist registers without a partner (15 of them merged duplicates),,,,,,9250,44820,top-rtl.rst
top-rtl-3,cabac_array,f92f1c1 + duplicate flops kept in synthesis,synthesis and floorplan; signoff run --only rtl on the floorplan database passes 6 of 6 items (every point proved; 15 more flops),,,,,,9257,44752,top-rtl.rst
row-repair-1,cabac_row,1c1e256 (final database of row-eco-7),routed repair of the final database as flow variant repair: 1 clock pin buffer; 2 registers sized up for slew; 139 hold buffers (10 ps); 284 nets routed again from the incremental route's guides (GRT-0115; 44 nets detoured at the east edge); detailed route clean after 21 passes (68 min at four threads); sign-off --only slack electrical clocks routing: clocks and routing pass; setup -237.4 ps at SS (20 endpoints); hold -4.70 ps at FF (1 endpoint into u_substream.last_bytes[0]); 53 slew pins,-237.4,,-4.70,GRT-0115 congestion in the incremental route,0,,,row-repair-1.rst
row-repair-2,cabac_row,ecd5ec7 (final database of row-eco-7),routed repair as row-repair-1 with box guides for the 290 rerouted nets and 15 ps more hold uncertainty behind the clock pin buffer (143 cells added; 2 resized); detailed route at 3471 violations after its first pass; stopped in its second pass by a memory guard at 318 MB free beside the top's detailed route and sign-off; no database,,,,,,,,row-repair-1.rst
top-route-12,cabac_array,f92f1c1 (engine views of row-eco-7; empty build folder),synthesis to GDS with the engines' via stacks at seven rows and a 78 nm pitch; register arrays mapped to flops before synthesis; 57 port buffers and 1 clock pin buffer before the global route; repair at global route with 25% slew and 20 ps setup and 16 ps hold margins (212 slew and 788 hold buffers; setup +18.57 and hold +15.43 ps estimated); detailed route clean after 11 passes (71 min at eight threads); final report with one SPEF (10 slew misses),-21.31,-0.100,,0 grt overflow before and after repair,0,66021,,top-route-12.rst
top-signoff-3,cabac_array,f92f1c1 (database of top-route-12),signoff run to its verdict (SIGNOFF FAIL; 67 min at six threads): 20 checks pass including drc (no M6.W.2 or V6.S.1-2-3 marker) lvs routing grid ir (1.85%) power equiv gatesim bench coverage mutants structure crossings; fail clocks (port skew 61.4 ps on 23 of 947 port registers) and record (figures of the new synthesis); open slack (setup -21.3 ps; hold met) electrical (10 slew pins at SS) rtl (registers merged by synthesis) size levels goals,-21.3,-0.100,3.9,,0,,,top-route-12.rst
top-route-13,cabac_array,5176e52 (engine views of row-eco-7; empty build folder),synthesis to GDS as top-route-12 with duplicate flops kept in synthesis (11509 registers); repair at global route (145 slew buffers; 4 hold buffers; setup +20.06 and hold +9.28 ps estimated; RSZ-0064); detailed route clean after 10 passes (66 min at eight threads); final report with one SPEF (6 slew misses; no hold miss),-7.71,-0.008,,0 grt overflow before and after repair,0,,44746,top-route-12.rst
top-signoff-4,cabac_array,5176e52 (database of top-route-13),signoff run --only all but drc lock bench coverage mutants record (16 min at seven threads): 18 checks pass including rtl (every register proved; fails only on its stale pending row) clocks (port skew 40.8 ps) lvs routing grid ir (2.02%) power equiv gatesim structure crossings; open slack (setup -7.7 ps on 2 endpoints; hold +3.9 ps at FF) electrical (6 slew pins at SS) size levels goals,-7.7,-0.008,3.9,,,8158,41388,top-route-12.rst
flat-2,cabac_array,5176e52 (final netlists and SPEF of top-route-13 and row-eco-7),flat timing of the whole array in sta: slow corner setup -17.2 ps (3 endpoints; scan_in[9] into u_row2) and hold -13.4 ps (77 endpoints; u_row2 snapshot_wr_data into the top's east write buffer); fast corner hold -5.2 ps (4 endpoints inside the engines),-17.2,-0.025,-13.4,,,,,top-route-12.rst
row-repair-3,cabac_row,e8fcffd (final database of row-eco-7; flow of ecd5ec7),routed repair as row-repair-2 (143 cells added; 2 resized; 290 nets routed again with box guides); detailed route at 3471 then 2464 and 2542 violations after its first three passes (about 7 min a pass at six threads; row-repair-1 needed 21 passes); stopped for landing; no database,,,,,,,,row-repair-1.rst
row-route-17,cabac_row,9f2700c (RTL of 86b30c5; empty build folder on a new machine),synthesis to detailed route as row-route-15 with the same figures (646 hold buffers; setup +1.12 and hold +10.15 ps estimated; clean after 13 passes in 42 min at eight threads; extracted setup -20.55 and hold -17.48 ps); fill stage with 10 ps hold margin and a 64 ps clock pin bar (2 clock pin buffers; 657 hold buffers) killed by the kernel's OOM killer at 4 violations in its 17th stubborn pass; no final database,-20.55,,-17.48,0 grt overflow,4 (killed),,,row-route-17.rst
row-route-18,cabac_row,9dda2fe (engine RTL of caefe2a; flow of 6a39e9f; empty build folder),synthesis (47335 cells) to detailed route with a 60 ps clock pin bar at the route stage (21 pins on 3 leaf nets buffered; hold repair stopped at 1 buffer with RSZ-0064 at -4.5 ps behind a clock pin buffer; setup +5.2 ps estimated); detailed route at 5 violations from its 37th pass; stopped by hand in its 47th pass; no database past the global route,5.2,,,0 grt overflow,5 (stopped),,47335,row-route-18.rst
row-route-19,cabac_row,1003244 (RTL of all nine mends; build folder kept from an unfinished run of the session before),synthesis (47590 cells) to final database at eight threads in 7767 s: 1686 hold buffers at the tree; route stage with one clock pin buffer (setup +4.95 and hold +8.20 ps estimated); detailed route clean after 17 passes (38 min); routed repair with 4 clock pin buffers (60 ps bar) 15 resized and 21 buffers; its reroute clean after 17 passes (36 min); extracted setup -8.61 ps and hold -29.16 ps with the scan enable paths,-8.61,-0.065,-29.16,0 grt overflow,0,6907,53293,row-route-19.rst
row-signoff-7,cabac_row,1003244 (final database of row-route-19),signoff run stopped after 29 min once the ECO was ready: 18 checks pass including drc lvs equiv gatesim mutants ir; clocks passes but for the stale pending row (clock slew met); open slack (setup -8.6 ps at SS; hold -7.6 ps at SS on snapshot_rd_data inputs; -9.5 ps at FF on SRAM write data) and electrical (20 slew pins at SS),-8.6,-0.065,-9.5,,,,,row-route-19.rst
row-eco-8,cabac_row,8490713 (final database of row-route-19),routed timing ECO by threshold swaps only (make cabac_row-timing-eco; every wire kept): 2 buffers of the free-running clock chain; 4 slow-net drivers; 11 cells on setup paths; 1 leaf buffer; final report setup +1.87 ps; hold +12.51 (slow) +2.21 (fast) +7.60 (typical) ps; no slew miss,1.87,0.0,2.21,,0,,,row-route-19.rst
row-signoff-8,cabac_row,8490713 (database of row-eco-8),signoff run: 24 checks pass including slack (setup +1.9 ps at SS; hold +2.2 ps at FF) electrical (no slew pin) clocks (port skew 35.7 ps; clock slew 44.8 ps at typical) drc lvs ir (0.37%) rtl equiv gatesim bench coverage mutants (28 of 30; 19 of 20); slack clocks electrical fail only on their stale pending rows; record fails on the handoff recorded as 14,1.868,0.0,2.207,,0,6907,,row-route-19.rst
top-place-5,cabac_array,8490713 (engine views of row-eco-8),synthesis (44404 cells) floorplan and placement at five threads on the engine views of row-eco-8; floorplan and scan check passes (channels; pin sides; 21 chains); not taken further because the engine is built again,,,,,,,44404,
row-signoff-9,cabac_row,8490713 (database of row-eco-8),full signoff run with --record after the stale pending rows were taken out (32 min at seven threads): SIGNOFF PASS cabac_row with 27 checks passing; figures written to runs/signoff.csv,1.868,0.0,2.207,,0,6907,,row-route-19.rst
row-route-20,cabac_row,89eac49 (RTL of all ten mends; flow of 3fbd11e; build folder of its own),synthesis (47539 cells) to final database at eight threads: 1661 hold buffers at the tree; 3 port buffers and 583 hold buffers at the route stage; no global-route overflow; detailed route clean after 8 passes (39 min); routed repair with 7 clock pin buffers and 211 hold buffers; reroute clean after 7 passes (41 min); final setup +0.48 and hold -17.35 ps (fast),0.48,0.0,-17.35,0,0,,47539,row-route-20.rst
row-eco-9,cabac_row,3fbd11e (final database of row-route-20),routed timing ECO of 3fbd11e: free-running chain buffer and 3 slew drivers to SLVT; setup +9.84 ps; hold -24.14 ps at fast and -16.06 ps at typical on 14 endpoints (substream buffer registers behind a gated subtree with clock pin buffers),9.84,0.0,-24.14,,0,,,row-route-20.rst
row-hold-1,cabac_row,3fbd11e with a hold buffer stage (database of row-eco-9),72 hold buffers (6 ps margin) and their 134 nets routed again in pin boxes; detailed route stopped twice in its first pass on DRT-1231 (no access point on a context table register's SE pin far from every new buffer); not kept,,,,,,,,row-route-20.rst
row-eco-10,cabac_row,61fee62 (final database of row-route-20),routed timing ECO with the gated subtree step: subtree of _86313_ (14 cells) and one leaf buffer to SLVT; setup +9.84 ps (slow); hold +25.46 (slow) +1.29 (fast) +11.77 (typical) ps; no slew miss,9.84,0.0,1.29,,0,,,row-route-20.rst
row-signoff-10,cabac_row,61fee62 (database of row-eco-10),full signoff run with --record (74 min at six threads): SIGNOFF PASS cabac_row with 27 checks passing; setup +9.8 ps at SS; hold +1.3 ps at FF; port skew 33.6 ps; clock slew 42.7 ps at typical; IR drop 0.30%; 42394 logic cells; figures written to runs/signoff.csv,9.838,0.0,1.293,,0,6878,42394,row-route-20.rst
top-route-14,cabac_array,61fee62 (engine views of row-eco-10; synthesis of top-place-5),floorplan to detailed route at eight threads: no global-route overflow; repair at global route met setup with 20 ps margin and took 58 min on hold (RSZ-0064; setup +2.72 and hold -6.51 ps estimated); detailed route clean after 12 passes (62 min; 25.4 GB); fill stage stopped on DPL-0033 (u_passthrough.stage1_data[146] SDFHx3 overlaps clkbuf_leaf_37_core_clk_regs; already in the global route's database); no final database,2.72,,-6.51,0,0,,44404,top-route-14.rst
top-route-15,cabac_array,1a247af (engine views of row-eco-10; floorplan to tree of top-route-14),global route to final database at eight threads with the pass-through flops legalized and delay cells on the two scan inputs left under 8 ps of hold: no global-route overflow (setup +20.16 and hold +7.51 ps estimated); detailed route clean after 17 passes (72.5 min; 25.6 GB); fill stage's placement check passed; final report setup -18.05 ps with 77 slew pins,-18.05,-0.116,,0,0,,,top-route-15.rst
top-eco-3,cabac_array,fcf198a (final database of top-route-15),routed timing ECO (threshold swaps): 16 slew drivers and 26 setup-path cells to SLVT; setup +3.34 ps (slow); hold +24.56 (slow) +7.50 (fast) +17.58 (typical) ps; 53 slew pins left on one net (net12106),3.34,0.0,7.50,,0,,,top-route-15.rst
top-slew-eco-1,cabac_array,3605d21 (database of top-eco-3),routed slew ECO: a twin of the BUFx6f on net12106 takes 55 of its 111 loads; three nets routed again (detailed route clean after 2 passes; about 38 min; 25.7 GB); final report setup +3.33 ps and no slew miss,3.33,0.0,,,0,66311,,top-route-15.rst
flat-3,cabac_array,3605d21 (final netlists and SPEF of top-slew-eco-1 and row-eco-10),flat timing of the whole array in sta: slow corner setup -15.7 ps (2 endpoints: core reset into u_row2/reset_n and scan_in[13] into u_row3) and hold -12.0 ps (29 endpoints; status_row_done of the engines into a top clock gate's enable); fast corner hold +1.3 ps,-15.7,-0.021,-12.0,,,,,top-route-15.rst
top-power-eco-1,cabac_array,4b4583e (database of top-slew-eco-1),routed power grid ECO: 55 M8 and 32 M9 supply straps a rail; 2772 V8 arrays a rail; 4066 stacks onto the engines' M5 pins placed and 2680 kept clear of routed M6 and M7 shapes; no signal wire moved; final report setup +3.21 ps (slow); sign-off ir 1.93% (VSS) and routing pass (signoff --only),3.21,0.0,,,0,,,top-power-eco-1.rst
row-rtl-eco-1,cabac_row,10abb5e (database of row-eco-10),routed RTL ECO of the parser's skip_open_last: _75427_/C moved from _36557_ to _40893_; detailed route stopped on DRT-1231 in every form tried; wires of the two nets edited by hand and the router's check clean; setup +9.84 ps (slow); hold +24.21 (slow) +1.29 (fast) +11.77 (typical) ps; views unchanged in every byte,9.84,0.0,1.29,,0,,,row-rtl-eco-1.rst
flat-4,cabac_array,10abb5e (final netlists and SPEF of top-power-eco-1 and row-rtl-eco-1),flat timing of the whole array in sta: slow corner setup -16.6 ps (2 endpoints: core reset into u_row2/reset_n and scan_in[13] into u_row3) and hold -12.6 ps (30 endpoints; status_row_done into a top clock gate's enable and snapshot_wr_data into the store's west buffer); fast corner hold +1.3 ps,-16.6,-0.032,-12.6,,,,,top-power-eco-1.rst
top-signoff-7,cabac_array,27fba20 (database of top-power-eco-1 before the M6 patch; engine of row-eco-10),full signoff run with --record: ir passes (1.93% VSS; 1.77% VDD); drc fails on 762 M6.AUX.3 markers (M6 may not bend) at the new stacks whose two vias' M6 pads differ; size and goals open; 26 checks passing,3.3,0.0,7.5,,762,,41021,top-power-eco-1.rst
row-signoff-11,cabac_row,d694a5c (database of row-rtl-eco-1),full signoff run with --record stopped after its figures: equiv fails on skip_open_last and gatesim on stream_faults because both read the synthesis of the RTL before the mend; every other check passes,9.8,0.0,1.3,,0,,,row-rtl-eco-1.rst
row-signoff-12,cabac_row,eca1631 (database of row-rtl-eco-1; synthesis of this RTL beside it),full signoff run with --record (75 min at six threads): SIGNOFF PASS cabac_row with 27 checks passing; setup +9.8 ps at SS; hold +1.3 ps at FF; port skew 33.6 ps; clock slew 42.7 ps at typical; IR drop 0.30%; 42915 logic cells; mutants 28 of 30 and 19 of 20; figures written to runs/signoff.csv,9.838,0.0,1.293,,0,,42915,row-rtl-eco-1.rst
top-signoff-8,cabac_array,eca1631 (database of top-power-eco-1 with the M6 patch; engine of row-rtl-eco-1),full signoff run with --record (56 min at six threads beside row-signoff-12): 26 checks passing; drc and routing clean; setup +3.2 ps at SS; hold +7.5 ps at FF; port skew 37.4 ps; clock slew 44.6 ps; levels failed because row-signoff-12 had not finished; power and IR drop ran without the engine's own power (30.6 mW in all) and were judged again in top-signoff-9; size and goals open,3.214,0.0,7.528,,0,,41021,top-power-eco-1.rst
top-signoff-9,cabac_array,eca1631 (as top-signoff-8),signoff run --only power,ir,levels with --record after row-signoff-12: power 149.8 mW with 29.8 mW in each engine; IR drop 1.93% VSS (13.5 mV) and 1.78% VDD (12.4 mV); levels passes,,,,,,,,top-power-eco-1.rst
