run,record,fir_taps,stage,cells,cell_area_um2,utilization_pct,slvt_pct,wns_ss_ps,tns_ss_ps,hold_ff_ps,overflow,drc,note
synth_1,place_1.rst,8,synthesis,68593,8401,,13.3,,,,,,first RTL; 5549 flops
synth_2,place_1.rst,6,synthesis,60561,7428,50.0,,,,,,,second RTL; 5205 flops; starting utilization with scan growth
place_1,place_1.rst,6,detailed placement,78324,9036,55.3,6.1,-483.6,-314041,4.8,not routed,not run,no chains; scan_en unbuffered
place_2,place_2.rst,6,detailed placement,78522,9105,55.6,6.1,-532.6,-328111,8.4,not routed,not run,chains stitched; all endpoints constrained
synth_3,place_3.rst,6,synthesis,63445,7797,50.0,,,,,,,third RTL; 5452 flops
place_3,place_3.rst,6,detailed placement,76735,9157,54.1,9.5,-220.7,-84408,8.0,not routed,not run,loop stages split in RTL
place_4,place_4.rst,6,detailed placement,70708,8664,52.5,13.3,-116.8,-13305,2.0,not routed,not run,restructured RTL 4999072; flow 50e2e7c; no repair
place_5,place_5.rst,6,detailed placement,78516,9251,55.0,18.0,-1.6,-2,-2.2,not routed,not run,flavour swaps and setup repair at placement; 20 min from synthesis
route_1,route_1.rst,6,routed (signoff_1),80918,9748,57.6,17.9,-37.5,-1645,-6.0,0,101 DRC (V6.M6.EN.1); router 0,speed-script synthesis; flow 974c56a; IR 28.8%
place_6,place_6.rst,6,detailed placement,82497,9536,54.1,6.3,-3.8,-10,6.5,not routed,not run,ABC delay mapping (ABC_AREA = 1); 68461 synth cells
route_2,route_2.rst,6,routed (signoff_2),84671,10012,56.5,6.8,1.6,0,-2.5,0,118 DRC (V6.M6.EN.1); router 0,delay-mapped synthesis; flow 797b2d0 without de5cd30; IR 27.1%
grid_1,grid_1.rst,6,drop analyses on route_2,84671,10012,56.5,6.8,,,,,,grid and feed points against the table current; 1.70% VDD and 1.76% VSS with the grid of 499b46b
route_3,route_3.rst,6,routed (signoff_3),86761,10211,56.3,7.5,4.2,0,8.1,0,11130 DRC (V6.S.1-2-3); router 0,make signoff from a clean checkout of 3547e38; IR 2.26%
views_1,views_1.rst,6,views of route_3,86777,,,,4.2,0,8.1,,,abstract and models read back at a one-instance top; shift models lack arcs on the scan and detector ports behind clock gates
route_4,route_4.rst,6,routed (sign-off without ECO),84961,10114,,8.1,-17.7,-24,5.6,0,0,clean clone of fce8162 resumed at 02c0b71; ECO route left 2066 violations on clock nets; 2967+263 hold buffers; IR 2.26%
route_5,route_5.rst,6,routed (release 1.0),84990,10118,55.9,8.1,6.1,0,5.9,0,0,clean clone of bca06b0; views committed at d356cbb; SIGNOFF PASS (29) and --release PASS (31) at b7c5b1a; 28 Vt swaps in the ECO; IR 2.26%
route_6,route_6.rst,6,routed (release 1.0.1),84990,10118,55.9,8.1,6.4,0,4.5,0,0,clean clone of 064f02e with route_5's flow inputs; first differing database 4_2_cts_repair (9 cells mirrored); views committed at 8a55173; SIGNOFF PASS (28) at 8a55173; 44 Vt swaps in the ECO; IR 2.26%
route_7,route_7.rst,6,routed (first build of 0991f36),84990,10118,55.9,8.1,6.4,0,4.5,0,,clone of 0991f36 with route_6's stages up to 3_3_resize; own mirroring pass; final DEF and netlist equal route_6's; models equal the committed ones; slacks from the ECO stage; 44 Vt swaps in the ECO; sign-off not run on this build
route_8,route_7.rst,6,routed (release 1.0.2),84990,10118,55.9,8.1,6.4,0,4.5,0,0,clean clone of 0991f36 built beside route_7; databases equal route_7's through 4_2_cts_repair; final DEF and netlist equal route_6's; models equal the committed ones; SIGNOFF PASS (29) at 0991f36 with rebuilt equal; 44 Vt swaps in the ECO; IR 2.26%
measure_1,measure_1.rst,6,measurement of route_8's build (no stage run),84990,10118,55.9,8.1,6.4,0,4.5,0,0,power by cell group equal to sign-off's 134.96 mW; 3236 hold buffers (2967 after the tree and 269 at global route); 2020 of 5515 scan links on one leaf net and 1925 with hold buffers
route_9,route_9.rst,6,global route (stopped in detailed routing),,,55,,-53.7,-1354,7.5,0,,scan order by clock leaf (4941 of 5499 links on one leaf net) and delay-cell hold repair on the tree of cts_1 variant 2; 181 hold cells through global route (route_8 3236); flow figures at global route
route_10,route_10.rst,6,routed (sign-off at 2bbdd9f),81659,9900,55.1,8.9,8.6,0,6.8,0,0,SLVT clk tree with its own macro branch; scan order by clock leaf; delay-cell hold repair; 427 hold cells (route_8 3236); clk insertion 298.0 ps at SS and skew 55.4 ps; 135.35 mW; SIGNOFF PASS (28) with its own models; 14 Vt swaps in the ECO; IR 2.26%
route_11,route_11.rst,6,routed (sign-off FAIL: electrical),81188,9829,,8.8,8.7,0,7.1,0,,tree without dummy loads and with BUFx4 leaf drivers (41b2351); 343 hold cells; clk 297.2 ps and skew 54.8 ps at SS; 134.62 mW; one scan input 349 ps of slew against 320 at SS; flow and views taken back to route_10
route_12,route_12.rst,6,routed (sign-off at d8cf2a3),81563,9885,55.0,8.6,4.6,0,8.0,0,0,loop mends (integrator hold at the phase limits and PHASE clear; leakage on the taps after the main tap); 1.6:1 outline 205.632 x 128.520 um; kit Liberty in the views; ECO slew swap (1 driver); 422 hold cells; clk 302.4 ps and skew 45.4 ps at SS; 135.20 mW; SIGNOFF PASS (29) with its own models; IR 2.27%
route_13,route_13.rst,6,routed (clean build; sign-off at 707fb1f),81563,9885,55.0,8.6,4.6,0,8.0,0,0,fresh clone and empty build folder of route_12 at 12 threads; placement database byte-equal; final DEF and netlist equal route_12; views equal the committed ones; SIGNOFF PASS (29) with rebuilt equal; runs/signoff.csv unchanged
route_14,route_14.rst,6,routed (clean build; sign-off at f82d22f and 52e0fa1),81198,9865,54.9,12.4,6.0,0,8.0,0,0,timing detector bias S (3 y_lin >>> 4) and gain error e_lin S (330d71d); fresh clone and empty build folder at 10 threads; ECO 39 setup swaps from -16.7 ps; 362 hold cells; clk 292.1 ps and skew 53.3 ps at SS; 135.31 mW; IR 2.27%; SIGNOFF PASS (29); --release at 818ba09 SIGNOFF PASS (31)
route_15,route_15.rst,6,placed (detailed routing stopped; 6e9ab0b with d45996a),98692,11255,60.0,18.0,-8.1,-54.6,7.3,,1 router violation,reworked loops (reference level; detector on the linear error; erasure; leaks; 12 bits below the codes; z in two parts); 82995 cells after synthesis; -34.5 ps after global route; one M2 spacing of clock_delay_net28938 to VDD at a row end left by every routing
route_16,route_16.rst,6,routed (clean build; sign-off at 0873500),84298,10371,56.5,17.6,2.6,0,8.1,0,0,reworked loops of release 1.3 with z in two parts and map -D 1650 (3078339); fresh clone and empty build folder at 10 threads; 71600 cells after synthesis; -2.5 ps placed; +0.45 ps after the tree; -16.1 ps at global route; 0 router violations; no ECO change; 365 hold cells; clk 300.1 ps and skew 35.5 ps at SS; 136.43 mW; IR 2.27%; SIGNOFF PASS (29); --release at 818ba09 SIGNOFF PASS (31)
