run,date,commit,stage,cells,area_um2,util_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
place1,2026-12-22,d35832b,detailed placement,128534,21709,59,-0.193,-68.2,-0.012,n/a,n/a,first full placement; no timing repair before the tree
place2,2026-12-22,d35832b,detailed placement with setup repair,123644,21733,59,-0.110,-44.3,-0.012,n/a,n/a,repair hook on the RTL with shared registers
place3,2026-12-22,c6c6bd3,detailed placement with setup repair,118253,21352,58,-0.0553,-6.38,-0.0147,n/a,n/a,per-lane registers; one group beyond -48 ps
place4,2026-12-23,c6c6bd3 RTL,detailed placement with setup repair,116372,20885,56,0.0081,0.0,n/a,n/a,n/a,delay-driven ABC mapping; chains stitched; setup met with ideal clocks
full1-cts,2026-12-23,2ced9c4,clock tree with setup and hold repair,131403,22259,60,-0.0016,-0.0016,repaired with 10 ps margin (12737 buffers),n/a,n/a,placement parasitics; clock gates and registers on separate trees
full1-grt,2026-12-23,2ced9c4,global route without repair,131403,22259,60,-0.0812,-12.09,21 violations,0,n/a,fourth start; global-route parasitics
full2-cts,2026-12-23,9af5f91,clock tree with setup and hold repair,127641,n/a,n/a,0.0050,0.0,repaired with 10 ps margin (9203 buffers),n/a,n/a,place4 database; one joined tree with bin buffers; placement parasitics
full2-grt,2026-12-23,9af5f91,global route without repair,132962,21958,59,-0.1016,-12.20,-0.0037,0,n/a,both corners in one session; 362 slew violations on unbuffered test inputs
full2-drt,2026-12-23,9af5f91,detailed route (stopped),n/a,n/a,n/a,n/a,n/a,n/a,0,88 to 133,stopped by the end of the session at iteration 51; no routed database
full3-place,2026-12-23,a755406,detailed placement with setup repair,116254,n/a,n/a,0.0,0.0,n/a,n/a,n/a,empty build folder; synthesis to placement in 15 minutes; ideal clocks
full3-cts,2026-12-23,9ce39e9,clock tree with setup and hold repair,127887,21244,57,-0.0055,-0.0103,repaired with 10 ps margin (2859 buffers),n/a,n/a,port registers 24.7 ps (SS); test inputs buffered; placement parasitics
full3-grt,2026-12-23,9ce39e9,global route without repair,n/a,n/a,n/a,-0.0749,-10.51,28 violations,0,n/a,M2 0.50 M3 0.35 above 0.15; no slew violation
full3-final,2026-12-23,9ce39e9,GDS and sign-off run,127887,21969,59,-0.0938,-1.993,-0.4855 (mbist SS); -0.0051 (func FF),0,132,first GDS; sign-off FAIL on stale pending rows (OPEN items listed); 15 router passes; all DRC at three SRAM pin edges
full4-final,2026-12-23,b2b2e3d,GDS (sign-off run not recorded),n/a,n/a,n/a,-0.0999,-1.832,10 violations,0,0,M5 grid pairs off the SRAM pin edges; router clean after 8 passes; flow report with both corners
full5-cts,2026-12-23,d15c226,clock tree with setup and hold repair,127284,21263,57,-0.0209,-0.0585,repaired with 10 ps margin (8669 buffers),n/a,n/a,hung macro pins and write clock mux input through own buffers; clock slew sizing and splits; placement parasitics
full5-grt,2026-12-23,d15c226,global route with bounded repair,n/a,n/a,n/a,-0.0522,-4.19,+0.0097 (444 hold buffers),0,n/a,design rules at 30% slew margin (41 to 2 slew violations) then setup (worst fifth and four passes) and hold
full5-final,2026-12-24,e179010,GDS and sign-off run,127896,21981,59,-0.0217,-0.0971,-0.0528 (mbist FF); +0.0019 (func FF),0,0,router clean after 7 passes; sign-off FAIL on 4 stale pending rows; open slack and clocks; IR 2.34%/2.12% passes
full6-cts,2026-12-24,dfd91a5,clock tree with setup and hold repair,124656,21057,57,0.0,0.0,repaired with 10 ps margin (8996 buffers),n/a,n/a,Booth digits in stage 4; write clock mux hung from the BIST registers; 75 leaf clock buffers moved to their sinks; placement parasitics
full6-grt,2026-12-24,dfd91a5,global route with bounded repair,n/a,n/a,n/a,-0.0490,-7.23,+0.0036 (537 hold buffers),0,n/a,setup repaired to a 10 ps margin on the worst fifth; lane 1 forward stages about 50 ps worse than on placement estimates
full6-final,2026-12-24,f485c80,GDS and sign-off run,125404,21676,59,-0.0096,-0.0269,-0.0057 (FF all modes),0,0,router clean after 9 passes; sign-off FAIL on ir (VDD 2.43%); open slack and clocks (65.5 ps); mbist write port hold met
full7-cts,2026-12-24,98fc8a5,clock tree with setup and hold repair,125301,n/a,n/a,0.0,0.0,repaired with 10 ps margin (9625 buffers),n/a,n/a,frozen outline; synchronizer stages on one clock bin and kept from repair; 83 leaf buffers moved; 137 clock cells off macro edges; placement parasitics
full7-grt,2026-12-24,98fc8a5,global route with clock slew step and repair,n/a,n/a,n/a,-0.0258,-0.84,+0.0097 (3371 hold buffers),0,n/a,clock slew to 42 ps at SS on global routes (10 tree nets left over); setup in 8 passes on two fifths of the endpoints; hook 57 min
full7-final,2026-12-24,98fc8a5,GDS and sign-off run,129162,21975,59,+0.0143,0.0,+0.0035 (FF all modes),0,0,router clean after 7 passes; every measured sign-off item passes; IR 2.36%/2.13%; clock pin slew 36.2 ps
full8-synth,2026-12-24,435526d,synthesis from an empty build folder,112139,n/a,n/a,n/a,n/a,n/a,n/a,n/a,netlist identical to run full7's (1_2_yosys.v)
full8-floorplan,2026-12-24,435526d,floorplan,112293,19669,53,+0.1357,0.0,-0.0153,n/a,n/a,database identical to run full7's
full8-place,2026-12-24,435526d,detailed placement with setup repair,118798,20690,56,-0.0613,-3.13,-0.0064,n/a,n/a,database identical to run full7's
full8-cts,2026-12-24,435526d,clock tree with setup and hold repair,125301,n/a,n/a,0.0,0.0,repaired with 10 ps margin (9625 buffers),n/a,n/a,database identical to run full7's
full8-grt,2026-12-24,435526d,global route with clock slew step and repair,n/a,n/a,n/a,-0.0258,-0.84,+0.0097 (3371 hold buffers),0,n/a,DEF and route guides identical to run full7's; hook 53 min (stage 61 min)
full8-route,2026-12-24,435526d,detailed route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,0,router clean after 7 passes as in run full7; 539650 um; DEF identical to run full7's
full8-final,2026-12-24,0357df6,GDS and sign-off run from an empty build folder,129162,21975,59,+0.0143,0.0,+0.0035 (FF all modes),0,0,SIGNOFF PASS and release run SIGNOFF PASS; every figure equal to run full7's; IR at 1.25 times 2.777%/2.493%; own checks pass
full9-synth,2026-12-25,6348035,synthesis from an empty build folder,113908,n/a,n/a,n/a,n/a,n/a,n/a,n/a,RTL with the crossing mends (group format; run held after both resets; GROUP_ERRORS read filter)
full9-floorplan,2026-12-25,6348035,floorplan,114062,19846,53,+0.1487,0.0,-0.0153,n/a,n/a,36 synchronizers (one more: presetn into clk)
full9-place,2026-12-25,6348035,detailed placement with setup repair,120529,20868,56,-0.0809,-2.80,-0.0062,n/a,n/a,flow report at SS with ideal clocks: setup met
full9-cts,2026-12-25,6348035,clock tree with setup and hold repair,126530,n/a,n/a,0.0,0.0,repaired with 10 ps margin (9189 buffers),n/a,n/a,121 clock cells moved off macro edges
full9-grt,2026-12-25,6348035,global route with clock slew step and repair,n/a,n/a,n/a,-0.0360,-1.16,+0.0107 (781 hold buffers),0,n/a,hook from -90.6 ps; 54 min (stage 62 min); 8 tree nets over 42 ps at SS
full9-route,2026-12-25,6348035,detailed route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,0,router clean after 5 passes; 542761 um; 75 min at 40.1 GB
full9-final,2026-12-25,d111fbf,GDS and sign-off run from an empty build folder,130203,22255,60,+0.0133,0.0,+0.0044 (FF all modes),0,0,SIGNOFF PASS with --record; IR at 1.25 times 2.765%/2.487%; port clocks 28.5 ps; own checks pass
full10-synth,2026-12-25,d6c4915,synthesis from an empty build folder,112431,n/a,n/a,n/a,n/a,n/a,n/a,n/a,RTL with the GROUP_ERRORS read at any rate (clear flag and its synchronizer)
full10-floorplan,2026-12-25,d6c4915,floorplan,112585,19687,53,+0.1593,0.0,-0.0153,n/a,n/a,37 synchronizers (one more: the clear flag)
full10-place,2026-12-25,d6c4915,detailed placement with setup repair,118502,20664,55,-0.0623,-3.80,-0.0061,n/a,n/a,flow report at SS with ideal clocks: setup met
full10-cts,2026-12-25,d6c4915,clock tree with setup and hold repair,120522,21037,56,0.0,0.0,repaired with 10 ps margin (9721 buffers),n/a,n/a,154 clock cells moved off macro edges
full10-grt1,2026-12-25,d6c4915,global route with four clock slew passes (stopped),n/a,n/a,n/a,-0.0580,-4.15,-0.0243 (hold repair stalled),0,n/a,two ICGx1 gates left at 175.8 and 136.2 ps after late splits; stopped at 17:58
full10-grt,2026-12-25,3be72c2,global route with eight clock slew passes and repair,130351,21769,58,-0.0509,-2.61,+0.0095 (3366 hold buffers),0,n/a,hook from -107.8 ps; 48 min (stage 56 min); 10 tree nets over 42 ps at SS
full10-route,2026-12-25,3be72c2,detailed route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,0,router clean after 7 passes; 544137 um; 77 min at 39.3 GB
full10-eco1,2026-12-25,48271a4,Vt-swap ECO on the routed database (make eco-vt),n/a,n/a,n/a,+0.0061,0.0,+0.0065 (FF),n/a,n/a,extracted: setup at SS -16.4 ps before; 23 cells to SLVT; 64 nets left open by the router's callbacks (sign-off routing and LVS failed)
full10-eco,2026-12-25,1c4799e,Vt-swap ECO with the swaps made in a session of their own (steps vt and vt_apply),n/a,n/a,n/a,+0.0061,0.0,+0.0065 (FF),n/a,n/a,extracted: 23 cells to SLVT; no cell moved and no wire changed
full10-final,2026-12-25,1c4799e,sign-off of the variant eco with --record and own checks,128969,22107,59,+0.0061,0.0,+0.0044 (FF all modes),0,0,SIGNOFF PASS (29 passed; lock included); IR at 1.25 times 2.757%/2.483%; port clocks 28.6 ps; own checks pass
full10-make,2026-12-25,a2bd46c,make signoff on run full10's kept build folder,128969,22107,59,+0.0061,0.0,+0.0044 (FF all modes),0,0,flow stages kept by their stamps; ECO stage again (23 swaps); SIGNOFF PASS (30 passed; lock and record included); own checks and views pass
full11-grt,2026-12-26,a2bd46c,global route in make signoff from an empty build folder,130351,21769,58,-0.0509,-2.61,+0.0095 (3366 hold buffers),0,n/a,clock tree database equal to run full10's; 58 min
full11-route,2026-12-26,a2bd46c,detailed route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,0,router clean after 7 passes; 544137 um; 81 min at 40.2 GB
full11-eco,2026-12-26,a2bd46c,ECO stage in make signoff,n/a,n/a,n/a,+0.0061,0.0,+0.0065 (FF),n/a,n/a,extracted: setup at SS -16.4 ps before; 23 cells to SLVT; 12 min with the finish
full11-final,2026-12-26,a2bd46c,sign-off with --record and own checks and views in make signoff,128969,22107,59,+0.0061,0.0,+0.0044 (FF all modes),0,0,SIGNOFF PASS (28 passed; lock not applicable in the clone); own checks pass; 3 h 40 min in all
