run,commit,stage,subarray_len,logic_cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,note
synth-1,0975d20,synthesis,4,147233,20119,,,,,,,first synthesis of the full RTL; modules kept
synth-1-L3,0975d20,synthesis,3,140829,19218,,,,,,,trial length
synth-1-L5,0975d20,synthesis,5,174127,23964,,,,,,,trial length
synth-2,93e97c3,synthesis,4,107550,14895,,,,,,,front end and covariance area round
place-2,93e97c3,placement,4,107550,14895,9.5,0,,,,69718,first engine; modules kept; setup at SS after repair
synth-3,bbeb761,synthesis,4,104714,14350,,,,,,,engine area round; modules kept
synth-3-L3,bbeb761,synthesis,3,99622,13700,,,,,,,trial length
synth-4,7c1c01f,synthesis,4,82389,11942,,,,,,,flat synthesis with Booth products
synth-4-L3,7c1c01f,synthesis,3,80122,11550,,,,,,,trial length
synth-4-L5,7c1c01f,synthesis,5,100807,14637,,,,,,,trial length
place-4,7c1c01f,placement,4,82389,11942,-137,-53651,,,,62009,repair stopped at -137 ps; ABC relaxed every path
synth-5,fafeb9c,synthesis,4,107549,14895,,,,,,,first engine; modules kept
place-5,1175052,placement,4,107549,14895,9.8,0,,,,69718,setup at SS after repair; 28.1% SLVT
so-final,fafeb9c,function,4,,,,,,,,,signoff --only lock design bench mutants coverage: all passed; 28/30 and 18/20 mutants; lines 99.5% branches 91.4%
mut-2,0a0d127,function,4,,,,,,,,,signoff --only mutants with the near-singular loading case: 29/30 and 18/20
so-final2,4f4ae08,function,4,,,,,,,,,signoff --only lock design bench mutants coverage: all passed; 29/30 and 18/20 mutants; lines 99.5% branches 91.4%
synth-6,4f4ae08,synthesis,4,107581,14897,,,,,,,frozen RTL; modules kept
full-1,04ca262,placement,4,107581,14897,37.9,0,,,,69718,frozen RTL; 113251 cells after repair; 28.1% SLVT
full-1,04ca262,clock tree,4,107581,,-3.0,-25.2,-139.4,,,69718,15054 hold buffers; hold miss is the flow's corner-mixed test clock
full-1,04ca262,global route,4,107581,,-1.5,-2.0,-147.0,0,,69718,2465 more hold buffers; 20.9% routing usage
full-1,04ca262,detailed route,4,107581,,72.0,0,-100.0,0,0,69718,6335 s at 12 threads; extracted; both corners in one session
eco-1,7403a8b,eco shift,4,107581,,,,10.2,,0,69718,flow view in shift: 354 tie cells for 19; 7 flow hold buffers off scan_in[7]; 151 hold buffers; 653 nets rerouted to 0 violations in 3084 s
eco-1,7403a8b,eco func,4,107581,,7.8,0,10.0,,0,69718,flow view in func: 1 slew buffer; 285 hold buffers; 570 nets rerouted to 0 violations in 2697 s
eco-1,7403a8b,sign-off,4,107581,,15.1,0,8.0,,0,69718,all timing met in both modes; electrical open (353 ps slew at 46 scan-enable pins); verdict FAIL from a stale slack row
eco-2,054e2ef,eco func,4,107581,,7.8,0,10.0,,0,69718,func pass again on eco-1's shift pass: 1 slew buffer; net18173 repaired on extracted wires (driver resized; 2 buffers); 275 hold buffers; 556 nets rerouted to 0 violations in 2786 s
eco-2,054e2ef,sign-off,4,107581,17678,15.1,0,8.0,,0,69718,SIGNOFF PASS (28 checks); worst slew 309.4 ps of 320; 134780 logic cells in the layout
full-2,6b48daa,placement,4,107581,,41.0,,,,,69718,clean run from synthesis; ideal clocks; 354 ties one a load; scan_en and test_mode trees at 30% margin
full-2,6b48daa,tree repair,4,107581,,0.0,,-0.5,,,69718,each mode a session; 4464 hold buffers in shift; 17 setup and 4 hold buffers in func
full-2,6b48daa,global route,4,107581,,-1.3,,10.1,0,,69718,139 hold buffers in shift; 86 setup and 34 hold buffers in func
full-2,6b48daa,detailed route,4,107581,,,,,,0,69718,0 violations in 2522 s
full-2,6b48daa,eco shift,4,107581,,,,,,0,69718,60 hold buffers; 0 ties; 120 nets plus 281 for pin access rerouted to 0 violations in 2869 s
full-2,96cda6a,eco func,4,107581,,8.7,0,14.7,,0,69718,from -10.4 ps: 18 cells resized for setup; 4 slew buffers; 14 hold buffers; 90 nets plus 279 for pin access; 3359 s; slacks from the final extraction at SS
full-2,7085293,sign-off,4,107581,17060,17.6,0,6.5,,0,69718,SIGNOFF PASS (28 checks); own checks 5 of 6 (timing model one port over tolerance); 4715 hold buffers; spread 70.9 ps at SS; worst slew 301.6 ps of 320; 122459 logic cells in the layout; 83.7 mW
grt-m5,cd6b805,global route,4,107581,,-1.6,,10.0,0,,69718,trial on full-2's tree: tree repair reads clock wires on M5; 1725 hold buffers at tree repair; 404 and 64 at global route; 2193 in all against 4641
rel-1,189723f,detailed route,4,107581,,-1.6,,10.0,0,0,69718,release candidate from an empty build; 2193 hold buffers through global route (1725 tree repair; 404 and 64 global route); 2577 s at 12 threads
rel-1,189723f,eco shift,4,107581,,,,,,1437,69718,1229 hold buffers at a 13 ps margin; route stuck at 1437 violations from iteration 10 to 64 after DRT-1231 and saved unchecked; 3356 s
rel-1,aa4cc9b,eco shift,4,107581,,,,,,0,69718,the same 1229 hold buffers; whole block routed again on its guides; 68151 to 0 violations in ten iterations; 2913 s
rel-1,aa4cc9b,eco func,4,107581,,15.0,0,13.0,,0,69718,from -0.3 ps: 54 cells resized for setup; 5 slew buffers; 62 hold buffers; 294 nets; whole block routed again (67817 to 0); 2996 s; slacks on the ECO's own view; 3484 hold buffers in all
rel-1,dab61bc,sign-off,4,107581,16967,17.2,0,9.8,,0,69718,SIGNOFF PASS (29 checks) and --release SIGNOFF PASS (30 checks); own checks 6 of 6; 3484 hold buffers; spread 70.2 ps at SS; worst slew 317.6 ps of 320; 121197 logic cells in the layout; 83.7 mW; flow final setup +14.0 ps at SS
repro-1,dab61bc,sign-off,4,107581,,9.5,0,8.6,,0,69718,clean clone at another path; one make signoff from synthesis; SIGNOFF FAIL on rebuilt only (Liberty 82 to 137 entries over tolerance; SDC header mean); 28 passed; own checks 6 of 6; departs from rel-1 at detailed route; 3502 hold buffers; flow final setup +1.2 ps
rel-2,d6aaf1d,sign-off,4,107581,16969,9.5,0,8.6,,0,69718,clean run of c6a4207 to views without a stop; views committed as d6aaf1d; SIGNOFF PASS (29 checks); own checks 6 of 6; layout equal to repro-1; func global route gives one of two guides for one clock net on equal input
rel-3,ed303a4,global route,4,107581,,-1.6,,10.0,0,,69718,release candidate: clean clone and empty build; 1725 hold buffers at tree repair; 404 and 64 at global route; 66 setup buffers; as rel-1 and rel-2; stages 1.5 to 2.6 times rel-2's time beside tree-1 and CI
rel-3,ed303a4,detailed route,4,107581,,,,,,0,69718,0 violations in 6027 s at 12 threads
rel-3,ed303a4,eco shift,4,107581,,,,,,0,69718,1219 cells added as in rel-2; routed to 0 violations; 5913 s; the ECO func pass was running when the session ended; sign-off not reached
tree-1,ed303a4,global route,4,107581,,,,6.7,,,69718,baseline at 4 threads from rel-3's placement: spread at global route shift 87.7 / 53.9 / 37.7 ps SS/TT/FF; 1725 + 404 hold buffers; tree stage saves 80.0 ps at SS where its trim reports 26.1
tree-1,ed303a4,global route,4,107581,,,,4.3,,,69718,trial runs/tree-1.cts.patch (SRAM taps before the trim; legalized trim): spread 35.1 / 28.0 / 29.5 ps; 1861 + 505 hold buffers; not in the flow
rel-3,ed303a4,eco func,4,107581,,,,,,0,69718,restarted in a new session from the saved ECO shift stage; 98 cells added and 12 resized as in rel-2; routed again to 0 violations in 6743 s; flow's own setup on the new extraction +1.2 ps against +18.4 on the pass's view
hold-1,ed303a4,global route,4,107581,,-0.8,,10.0,0,,69718,hold repair with HB4xp67 delay cells from rel-3's scan order; 1304 + 1 + 139 + 40 = 1484 hold cells through global route against 2193; endpoints under 16 ps at FF in shift 2240 against 2869; 3 threads
hold-2,ed303a4,tree repair shift,4,107581,,,,7.4,,,69718,hold-1 with scan order skew tolerance 0 ps: order nearly unchanged (2511 leaf links); 1300 hold cells against 1304; stopped
full-3,af2e6ee,global route shift,4,107581,,,,6.0,,,69718,clean clone and empty build; 1304 + 1 + 139 HB4xp67 hold cells as hold-1; started beside release 1.0's sign-off; continues in a later session
tree-2,af2e6ee,tree repair shift,4,107581,,,,7.4,,,69718,trial runs/tree-2.cts.patch from full-3 placement at 4 threads: tree spread 34.1 / 29.6 / 29.0 ps SS/TT/FF on the placement estimate against 80.0 / 52.7 / 38.6; g_bank[0] SRAM 75.4 ps after the flop mean; 1419 hold cells against 1304; not in the flow
full-3,af2e6ee,global route func,4,107581,,-0.8,,10.0,0,,69718,61 setup buffers and 40 HB4xp67 hold cells; 1484 hold cells through global route as hold-1
full-3,af2e6ee,detailed route,4,107581,,,,,,0,69718,0 violations in 5811 s at 12 threads
full-3,af2e6ee,eco shift,4,107581,,,,,,,69718,730 HB4xp67 hold cells (rel-3 1219 BUFx2); incremental global route stopped with GRT-0116; no database saved
full-3,223ed51,eco shift,4,107581,,,,,,0,69718,same 730 hold cells; incremental global route with overflow allowed (total overflow 1 on M3); whole block routed to 0 violations; 6786 s; 2214 hold cells in the layout; restarted from the saved detailed route
full-3,223ed51,eco func,4,107581,,,,,,,69718,not run: the build folder was lost with the machine before the pass; the run was taken up again from synthesis as full-4
full-4,7115876,global route,4,107581,,-0.8,,10.0,0,,69718,clean clone and empty build at eadaf57 brought to 7115876 during synthesis; 1304 + 1 + 139 + 40 HB4xp67 hold cells as full-3
full-4,7115876,detailed route,4,107581,,,,,,0,69718,0 violations in 2971 s at 12 threads
full-4,7115876,eco shift,4,107581,,,,,,0,69718,730 HB4xp67 hold cells (821 endpoints under 13 ps); incremental global route overflow 1 (no congestion report written); whole block routed to 0 violations in 3161 s
full-4,7115876,eco func,4,107581,,15.1,,13.0,0,0,69718,from +9.2 ps: 4 slew buffers in 3 nets; 2 Vt swaps and 1 pin swap for setup; 66 HB4xp67 hold cells; whole block routed to 0 violations in 3332 s; slacks on the pass's own view
full-4,7115876,eco vt,4,107581,,17.9,,11.1,,,69718,4 cells swapped to SLVT on the final route; setup from +0.6 ps on the new extraction; 368 s
full-4,7f56fd5,sign-off,4,107581,16946,19.9,0,11.2,,0,69718,SIGNOFF PASS (29 checks); own checks 6 of 6; 2280 hold cells; spread 70.9 ps at SS; worst slew 306.8 ps of 320; 119990 logic cells in the layout; 83.6 mW; views committed as 7f56fd5 after the make call was stopped once past the views
full-4,8cfc80d,release,4,107581,16946,19.9,0,11.2,,0,69718,signoff run --release -j 8 on full-4's build: SIGNOFF PASS (30 checks; record 22 of 22); release 1.1
full-5,11f24ff,synthesis,4,107602,14902,,,,,,,register-port reset mend; netlist equal byte for byte when synthesized again at a262c1a
full-5,11f24ff,placement,4,107602,,18.6,,,,,69718,ideal clocks
full-5,11f24ff,tree repair,4,107602,,-0.2,,6.8,,,69718,1627 hold cells in shift; 55 setup buffers and 1 hold cell in func
full-5,11f24ff,global route,4,107602,,-3.5,,10.0,0,,69718,103 hold cells in shift; 162 setup buffers and 19 hold cells in func
full-5,11f24ff,detailed route,4,107602,,,,,,0,69718,2464 s at 12 threads
full-5,11f24ff,eco shift,4,107602,,,,,,0,69718,494 HB4xp67 hold cells; 0 shared ties; whole block routed to 0 violations in 2904 s
full-5,11f24ff,eco func,4,107602,,15.2,,13.0,,0,69718,from -12.0 ps: 4 slew buffers in 4 nets; 2 Vt swaps and 1 pin swap for setup; 60 HB4xp67 hold cells; 3403 s; slacks on the pass's own view
full-5,11f24ff,eco vt,4,107602,,16.9,,12.5,,,69718,9 cells swapped on the final route; setup from +11.7 ps; 412 s
full-5,a262c1a,sign-off,4,107602,16938,23.4,0,12.2,,0,69718,SIGNOFF PASS (29 checks); own checks 5 of 6 (timing model check failed: core_clk input port net without its wire in the flat reference); 2304 hold cells; spread 46.8 ps at SS; worst slew 308.5 ps of 320; 120246 logic cells in the layout; 83.0 mW
full-5,8904c41,release,4,107602,16938,23.4,0,12.2,,0,69718,make signoff SIGNOFF_ARGS=--release on full-5's build: own checks 6 of 6 (timing model check passes after its flat reference fix); SIGNOFF PASS (30 checks; record 22 of 22); release 1.2
func-6,f17581d,function,4,,,,,,,,,signoff --only lock design bench mutants coverage on the repeated-write RTL (68c2f4c) and its bench: all passed; 29/30 and 18/20 mutants (survivors 21 99 103); lines 99.5% branches 91.5%; reset_sweep fails 30 of 172 steps on f4d6f16
full-6,68c2f4c,eco vt,4,107365,,16.7,,11.7,,,69718,4 cells swapped on the final route; setup from +9.3 ps; 332 s
full-6,b4acc4c,sign-off,4,107365,16943,24.5,0,11.6,,0,69718,SIGNOFF PASS (29 checks); own checks 6 of 6; 2564 hold cells; spread 48.1 ps at SS; worst slew 307.3 ps of 320; 120156 logic cells in the layout; 82.7 mW; repeated write after a core reset
full-6,c56fe8d,release,4,107365,16943,24.5,0,11.6,,0,69718,make signoff SIGNOFF_ARGS=--release on full-6's build: own checks 6 of 6; SIGNOFF PASS (30 checks; record 22 of 22); release 1.3
func-7,624ea91,function,4,,,,,,,,,signoff --only lock design bench mutants coverage with the stalled one-edge reset at the end of core_reset (RTL 68c2f4c): all passed; 29/30 and 18/20 mutants (survivors 21 99 103); lines 99.5% branches 91.5%; bench runs 5.1 s together; on a copy of the RTL without the reset of go_wait_q core_reset fails on pixel 184 after the stalled reset
