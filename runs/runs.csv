run,date,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,utilization_pct,commit,note
bank-synth-1,2026-12-20,amo_bank,synthesis,,,,,,6031.6,33396,,9e7e458,QUEUE_DEPTH 8; 8597 flops; area with macros; flow files uncommitted
bank-synth-2,2026-12-20,amo_bank,synthesis,,,,,,5840.8,32009,,9e7e458,QUEUE_DEPTH 4 in a scratch copy; 8082 flops; 347 cells per queue entry
bank-pdn-m4,2026-12-20,amo_bank,floorplan,,,,,,,,,9e7e458,failed: PDN-0179 with M4 core straps; straps left out
bank-place-1,2026-12-20,amo_bank,detailed placement,,,,,,,,,9e7e458,failed: DPL-0033 on end caps under the channel keep-outs
bank-place-2,2026-12-20,amo_bank,placement,-0.141,-49.69,,,,5555.0,35581,51.5,9e7e458,QUEUE_DEPTH 8; core 164.70 x 82.35; no setup repair after placement
bank-ci-checks,2026-12-20,amo_bank,global placement,,,,,,,,51.4,9e7e458,placement checks passed on bank-place-2 and failed once on each bad input in tests/cases
bank-place-3,2026-12-20,amo_bank,placement,-0.008,-0.04,,,,5410.9,35149,52.6,078536b,QUEUE_DEPTH 4; core 160.974 x 80.73; setup repair after placement; ideal clock
bank-place-4,2026-12-20,amo_bank,placement,-0.011,-0.31,,,,5319.6,33159,51.9,078536b,uncommitted bank RTL edits; scan outputs buffered; worst paths start at elem_set
bank-place-5,2026-12-20,amo_bank,placement,-0.005,-0.01,,,,5302.4,32702,51.7,078536b,uncommitted bank RTL edits; 31094 cells at synthesis; ideal clock
bank-cts-1,2026-12-20,amo_bank,clock tree,-0.048,,-0.050,,,,,,078536b,failed: RSZ-0060 after 7395 hold buffers; hold at the data macros' wdata_in
top-synth-1,2026-12-20,lyttelton_amo,synthesis,,,,,,5428.7,37156,,9e7e458,top RTL uncommitted; 8594 flops; 33 clock gates; banks as black boxes from a temporary abstract
top-floorplan-1,2026-12-20,lyttelton_amo,floorplan,,,,,,,,,9e7e458,failed: pdngen called twice ran 27 min and 14.7 GB; second call removed
top-place-1,2026-12-20,lyttelton_amo,placement,-0.253,-12.36,,,,7554.3,51390,16.7,9e7e458,spine rows filled; temporary bank abstract; no setup repair; cpl_ready and credit paths
top-place-2,2026-12-20,lyttelton_amo,placement,-0.317,-10.50,0.015,,,8039.8,53919,17.7,078536b,completion region; DPL-0034 until the region was removed before legalization; repair stopped at -0.198
top-early-1,2026-12-20,lyttelton_amo,early sign-off,,,,,,,,,078536b,PARTIAL: lock placement exceptions constrained sdc passed on top-place-2 with the temporary bank Liberty
bank-place-6,2026-12-20,amo_bank,placement,-0.012,-0.30,0.002,,,5335.5,32915,52.0,43445a3,registered tag copy; views written from this placement for the top
top-place-3,2026-12-20,lyttelton_amo,global placement (stopped),,,,0.64% tiles,,,,,43445a3,views of bank-place-6; routability loop not converging after 25 rounds; stopped
top-place-4,2026-12-20,lyttelton_amo,placement,-0.038,-0.05,-0.085,,,8047.2,55004,71.4,4282343,views of bank-place-6; routability loop off; worst endpoint in_ready; ideal clock
bank-cts-2,2026-12-20,amo_bank,clock tree (stopped),-0.180,-15.84,-0.060,,,,,,dea30e9,tree on bank-place-6; clock gates clocked 170 ps early; repair stalled near -65 ps and was stopped; probes of tree options before repair
top-place-5,2026-12-20,lyttelton_amo,placement,-0.145,-1.33,-0.096,,,8005.9,54699,71.3,b2fccdc,reset and flush rules of the second review; misses at mem_rsp_valid through the read count and at the AXI ready outputs
top-place-6,2026-12-20,lyttelton_amo,placement,-0.007,-0.02,-0.094,,,8089.2,55430,71.4,82b2aa4,read-count transfers and the register block's reset registered; ideal clock; views of bank-place-6
bank-cts-3,2026-12-20,amo_bank,clock tree,-0.047,-1.63,0.009,,,6317.2,42748,59.6,a1e577f,early gates delayed (71 buffers); setup repair on the worst tenth; 5491 hold buffers at a 10 ps margin; 12 min
bank-route-1,2026-12-20,amo_bank,global route (stopped),,,,457 gcells,,,,,a1e577f,overflow at the register files' pin edges (capacity 0) did not clear in the congestion iterations; stopped
bank-route-2,2026-12-20,amo_bank,global route (stopped),,,,,,,,,a1e577f,-allow_congestion; the router then dropped clock NDRs one net a round and restarted; stopped
bank-route-3,2026-12-20,amo_bank,global route (stopped),,,,,,,,,a1e577f,five congestion rounds; same NDR loop; stopped
bank-route-4,2026-12-20,amo_bank,global route (stopped),,,,1107 gcells,,,,,a1e577f,clock NDRs removed; overflow M4 785 M2 227 M3 71 M5 24 at 40% usage; repair's incremental route stalled
bank-route-5,2026-12-20,amo_bank,global route (failed),,,,1107 gcells,,,,,a1e577f,repair skipped; the stock step's last incremental route stopped with GRT-0116
top-place-7,2026-12-20,lyttelton_amo,placement,-0.117,-269.12,-0.147,,,8097.1,55633,71.4,a1e577f,sixteen scan chains stitched; scan pins free in the flow and timed at 1 GHz across the die
top-place-8,2026-12-21,lyttelton_amo,placement (stopped),-0.140,-45.0,,,,,,,a1e577f,scan pins' setup dropped in the flow; chains ended on lockup latches and missed the scan_out budget; stopped in repair
top-place-9,2026-12-21,lyttelton_amo,placement,-0.004,-0.01,-0.168,,,8216.7,56231,71.5,6b8cc19,chains end on a top flop; scan pins' setup dropped in the flow only; views of bank-place-6; ideal clock
top-cts-probe-1,2026-12-21,lyttelton_amo,clock tree (probe),-7.614,-21629.7,-6.163,,,,,,6b8cc19,tree built on views of the placed bank: their clock tree paths (0.84 and 5.09 ns) set the banks' insertion delay; the top's tree waits for the routed bank's views
ci-rehearsal-2,2026-12-21,both,CI,,,,,,,,,bbb6a3e,clean clone with an empty HOME and a read-only copy of the shared folder beside it: ci: 7 passed 0 failed (nice -n 10 beside a detailed route)
bank-route-6,2026-12-21,amo_bank,detailed route (unfinished),-0.168,-51.77,-0.019,1107 gcells,319,,,,6b8cc19,own global-route step with congestion let through; timing at global route; detailed route plateaued near 320 violations and was stopped in its eleventh iteration at the south ends of g_data[3] and g_data[1]
bank-partial-1,2026-12-21,amo_bank,sign-off groups,,,,,,,31193,,6b8cc19,signoff --only equiv rtl structure crossings size: size passed (31193 synthesized cells); the others need the final database, which does not exist yet
bank-fp-1,2026-12-21,amo_bank,global route (trial),-0.327,-184.08,-0.058,3582 gcells,,6391.6,43282,60.1,2d0f846,g_data[3] turned to face east with a keep-out beside it and a band under the row (uncommitted trial); overflow tripled and setup fell; rejected
bank-route-7,2026-12-21,amo_bank,detailed route and GDS,,,,1046 gcells,335,6317.2,42748,59.6,2d0f846,detailed route capped at end iteration 8 (nine rounds; 83 min on 8 threads); no antenna violations; finish and GDS with the markers in place; views for the top one corner a session
top-place-10,2026-12-21,lyttelton_amo,placement,-0.002,-0.00,-0.156,,,8074.2,55386,71.4,2d0f846,placed again after the routed bank's abstract replaced the placed one; views of bank-place-6; ideal clock
top-cts-1,2026-12-21,lyttelton_amo,clock tree (stopped),-0.510,-111.39,,,,,,,90d1368,CTS-0179 on every reg_clk register: 40 delay buffers ahead of the divider's gate; repair made no progress at scan_out; stopped
top-cts-2,2026-12-21,lyttelton_amo,clock tree (stopped),-0.213,-84.71,,,,,,,0e65405,generated clock deleted while the tree is built: no delay buffers ahead of the divider; repair on all 459 endpoints spent its rounds on scan links from lockup latches; stopped
top-cts-3,2026-12-21,lyttelton_amo,clock tree (stopped),-0.067,,,,,,,,b41c311,scan links' setup dropped in the flow (8654 SI pins); repair on the worst fifth gained 8 ps in 60 rounds and nothing in the next 950; stopped
top-cts-4,2026-12-21,lyttelton_amo,clock tree,-0.037,-1.37,-0.343,,,8883.7,63992,71.9,1c55e69,gated branches on the macro tree clocked about 470 ps ahead of the free registers (balanced against the banks' clock-tree paths); 6920 hold buffers and hold still -343 ps (RSZ-0064); 15 min
top-route-1,2026-12-21,lyttelton_amo,global route (stopped),,,,,,,,,1c55e69,stock global route on top-cts-4: still removing overflow after five of thirty extra rounds at eight minutes (usage 25 to 33%); stopped for the top's own step with congestion let through
top-cts-5,2026-12-21,lyttelton_amo,clock tree (trial),-0.037,-1.38,-0.371,,,8937.1,64722,71.9,ea3227d,top-cts-4 with clock_gate_balance before repair (uncommitted trial, probe build): median of free registers 881.9 ps; only 6 buffers ahead of 6 gates; 7647 hold buffers and hold -371 ps; no better
top-route-2,2026-12-21,lyttelton_amo,global route (stopped),,,,,,,,,ea3227d,own step with five rounds and congestion let through: the router dropped the clock nets' double spacing one net a round and started again (GRT-0273); stopped after three restarts
scan-shift-3,2026-12-21,amo_bank,scan shift,,,,,,,,,90d1368,make scan-shift-bank on 6_final.v of bank-route-7: 8 chains of 1035 and 1036 flops shift 1100 cycles with no mismatch
bank-signoff-1,2026-12-21,amo_bank,sign-off (whole),-0.222,-93.3,-0.018,,365,6317.2,42748,59.6,90d1368,SIGNOFF FAIL: routing ir drc lvs slack clocks electrical record; 20 checks passed; 33 min
bank-signoff-2,2026-12-21,amo_bank,sign-off (whole; --record),-0.222,-93.3,-0.018,,365,6317.2,42748,59.6,122a7c7,SIGNOFF OPEN: routing ir drc lvs slack clocks electrical open in signoff/pending; 20 passed; figures written to runs/signoff.csv; 105 min with -j 4 beside other runs
top-route-3,2026-12-21,lyttelton_amo,global route and detailed route (stopped),-0.250,-95.26,-0.389,279 gcells,,,,,d3075e1,own global route: overflow M2 84 M3 1 M4 94 M6 100 at 24 to 52% usage; detailed route's first round at about 5 min a tenth with 11768 violations at a fifth; stopped
top-route-4,2026-12-21,lyttelton_amo,detailed route (stopped),,,,,50491,,,,1503226,end iteration 1 runs two rounds: the first took 51 min (peak 21.9 GB) and left 50491 violations (eolKeepOut 12978 and shorts 6214 on M2); stopped in the second for the hand-off; no GDS
top-route-5,2026-12-21,lyttelton_amo,detailed route (stopped),,,,,50491,,,,79a1923,end iteration 4 on 12 threads (TOP_ROUTE_THREADS): first round 37.8 min and 50491 violations as on 8 threads; second round at 5.5 min a tenth with 44398 at a tenth; stopped for a one-round pass
top-route-6,2026-12-21,lyttelton_amo,detailed route and GDS,,,,279 gcells,50491,,,,bd2df23,one round of detailed route on 12 threads (44 min with its checks; peak 23.8 GB); 39240 markers in the router's report over the top's channel west of centre; fill; final report 9 min; GDS merged with the bank's
top-signoff-1,2026-12-21,lyttelton_amo,sign-off (whole; cut off),-0.371,,-0.278,,,,,,79a1923,signoff run -j 6 on top-route-6 with the configuration before the allows of bd2df23; cut off by the machine's restart before drc routing mutants levels and the record; 16 groups passed; structure crossings lvs electrical slack macros ir clocks failed
flat-timing-1,2026-12-21,both,flat timing,-0.371,-1006.9,-0.385,,,,,,bd2df23,make flat-timing (tests/metrics/flat.tcl of b83832e) on top-route-6 and bank-route-7 with each bank's SPEF: slow setup over 11035 endpoints and hold over 3153; fast setup +0.017 and hold -0.275 over 4908; clock skew across the hierarchy 393.2 ps slow and 270.1 fast
scan-shift-4,2026-12-21,lyttelton_amo,scan shift,,,,,,,,,bd2df23,make scan-shift-top on the netlist of the global route (5_1_grt) under top-route-6: 16 chains shift 4752 cycles with no mismatch; the run on 6_final.v was cut off by the machine's restart
top-pd-probe-1,2026-12-21,lyttelton_amo,placement to global route (probe),-0.141,,-0.424,177 gcells,,8473.0,58118,,bd2df23,PLACE_DENSITY 0.35 in place of 0.55 (uncommitted trial; probe build): placement WNS -0.004; after the tree WNS -0.094 TNS -5.83 hold -0.349; global route overflow M2 57 M4 65 M6 55 against 279 gcells; area and cells at placement; its detailed route was cut off by the restart; not repeated: the rebuild at 0.35 overflowed 7172 gcells (top-route-7)
ci-rehearsal-3,2026-12-21,both,CI,,,,,,,,,8c5162b,clean clone with an empty HOME and a read-only copy of the shared folder beside it: ci: 7 passed 0 failed in 1573 s (nice -n 10 beside the bank's flow)
bank-route-8,2026-12-21,amo_bank,placement to GDS (rebuild),-0.169,,0.009,1119 gcells,441,6309.0,42709,59.5,8c5162b,the bank rebuilt from the repository on a new machine: placement 32874 cells WNS -0.022; tree WNS -0.031; global route M2 249 M3 64 M4 786 M5 20; nine rounds of detailed route in 47 min on 8 threads; synthesis to GDS and views 72 min
scan-shift-5,2026-12-21,amo_bank,scan shift,,,,,,,,,8c5162b,make scan-shift-bank on 6_final.v of bank-route-8: 8 chains shift 1100 cycles with no mismatch
bank-signoff-3,2026-12-21,amo_bank,sign-off (whole; --record),-0.222,-46.33,-0.012,,474,6309.0,42709,59.5,8c5162b,SIGNOFF OPEN on bank-route-8: routing ir drc lvs slack clocks electrical open in signoff/pending; 20 passed; 68 min with -j 4 beside the top's flow
top-route-7,2026-12-21,lyttelton_amo,floorplan to GDS (rebuild),-0.258,-119.25,-0.349,7172 gcells,104566,8563.4,62749,71.7,8c5162b,density 0.35 and the routed bank's abstract; place WNS -0.002; tree WNS -0.064 TNS -1.49 hold -0.329 with 7804 hold buffers; global route M2 2392 M4 2421 M6 2206 in a band at x 175-225 um; one round of detailed route 25 min; floorplan to GDS 73 min
top-route-8,2026-12-21,lyttelton_amo,placement to GDS,-0.266,-67.63,-0.374,274 gcells,49832,8914.6,64424,71.9,8c5162b,top-route-7's inputs at PLACE_DENSITY 0.55 (make top-gds TOP_ORFS_ARGS=PLACE_DENSITY=0.55 TOP_LATE_THREADS=4 TOP_ROUTE_THREADS=8 in a build folder of its own); place 55386 cells as top-place-10; tree WNS -0.037 TNS -0.88 hold -0.332 with 7349 hold buffers; one round of detailed route 31 min; 38789 markers over the spine's west half
top-signoff-2,2026-12-21,lyttelton_amo,sign-off (whole; --record),-0.369,-238.2,-0.255,,62831,8563.4,62749,71.7,8c5162b,SIGNOFF FAIL on top-route-7: routing ir drc lvs slack clocks electrical failed and levels open (the bank's run is OPEN); 21 passed; 85 min with -j 8; every miss in signoff/pending
flat-timing-2,2026-12-21,both,flat timing,-0.372,-677.5,-0.274,,,,,,8c5162b,make flat-timing on top-route-7 and bank-route-8 with each bank's SPEF: slow setup over 9131 endpoints and hold over 2803; fast setup -0.036 on 1 endpoint and hold -0.250 over 4506; skew 389.8 ps across the hierarchy and 276.2 at the boundary registers (slow)
ir-split-1,2026-12-21,both,IR split,,,,,,,,,8c5162b,make ir-split on top-signoff-2 and bank-signoff-3: VDD 1.002% in the bank and 10.797% in the top (6.455% at u_bank3 with the bank's own); VSS 6.056% at u_bank7; limit 3% summed
scan-shift-6,2026-12-21,lyttelton_amo,scan shift,,,,,,,,,8c5162b,make scan-shift-top on 6_final.v of top-route-7 and bank-route-8: 16 chains of 4678 to 4687 flops shift 4751 cycles with no mismatch; 84 min
top-cts-probe-2,2026-12-21,lyttelton_amo,clock tree (probe),-0.037,,-0.343,,,,,,1c55e69,one-corner timing of top-cts-4 in a probe session: gated branches balanced with the free registers (u_regs leaves 859-874 ps against a median of 882 ps at the slow corner); hold misses from the derate on uncommon tree (scan links' median -21 ps) and u_ingress leaves 140 ps late behind three wire buffers of CTS -repair_clock_nets; flow hold repair stuck at -343 ps on a reg_clk register with two corners loaded
flat-timing-3,2026-12-21,both,flat timing,-0.349,-601.3,-0.363,,,,,,8378f2d,make flat-timing on top-route-8 and bank-route-8 with each bank's SPEF (METRICS_TOP_RESULTS on top-route-8's folder): slow setup over 8986 endpoints and hold over 3104; fast setup -0.015 on 1 and hold -0.262 over 4771; skew 375.6 slow and 253.3 fast across the hierarchy (top's own 233.9 and 201.7), boundary registers 280.9 and 204.2; 6 min a corner
ci-rehearsal-4,2026-12-21,both,CI,,,,,,,,,e041fcc,clean clone with an empty HOME and a read-only copy of the shared folder beside it: ci: 7 passed 0 failed in 1515 s (nice -n 10 beside a sign-off run)
scan-shift-7,2026-12-21,lyttelton_amo,scan shift,,,,,,,,,8378f2d,make scan-shift-top on 6_final.v of top-route-8 (SCAN_SHIFT_TOP_NETLIST) and bank-route-8: 16 chains of 4679 to 4688 flops shift 4752 cycles with no mismatch; 85 min
top-signoff-3,2026-12-21,lyttelton_amo,sign-off (whole; --record),-0.329,-159.3,-0.269,,41000,8914.6,64424,71.9,8378f2d,SIGNOFF FAIL on top-route-8 (-D top_work on its folder; the top's pending rows were added while it ran): routing ir drc lvs slack clocks electrical failed and levels open; 21 passed; 100 min with -j 6
ir-split-2,2026-12-21,both,IR split,,,,,,,,,8378f2d,make ir-split on top-signoff-3 and bank-signoff-3: VDD 1.002% in the bank and 5.426% in the top (6.429% summed); VSS 6.050%; limit 3% summed
bank-fp-2,2026-12-21,amo_bank,global route (trial),-0.107,-20.53,-0.006,34,,5972.4,38172,56.3,,macros in two edge columns at 137.916 x 98.55 um; pins two tracks apart; scan chains by clock net; clock NDR kept; overflow within 8 um of the south pins; repair after global route stalled at -46 ps and was stopped (runs/bank-fp-2.rst)
bank-place-7,2026-12-21,amo_bank,placement,-0.035,-1.59,-0.005,,,5282.9,32335,51.1,d53cda9,edge columns with pins 2.6 tracks apart and 40 ps setup margin: worst endpoints the tag copies from elem_set[0] (pin at x 13 um; 450 ps in, 16-way read fanned out to 204 bits); the element ports' budget went to 350 ps and the run was restarted after placement
ir-grid-1,2026-12-21,both,IR trial (--only ir),,,,,,,,,9264da7,grids rebuilt by pdngen in patched copies of bank-route-8 and top-route-8 with their old signal routing: bank M5 straps 0.216 um at 2.7 um give 0.373% on VDD and 0.462% on VSS; top M6 0.288 um at 5.4 um and a bank halo of 0.54 um towards the spine give 1.346% on VDD at u_bank3 and 1.404% on VSS at u_bank7; 1.720% and 1.866% summed at a bank; grid takes 4.9% 17.1% and 6.7% of the spine M5 M6 M7 tracks; both runs FAIL only on the pending rows that no longer fail
top-fp-1,2026-12-21,lyttelton_amo,global route (trial),-0.298,-32.68,-0.401,0,,8509.3,61456,69.3,d53cda9,SPINE_HEIGHT 90 on the bank's new outline (bank-fp-2's placed views; the first pass's routed views for the tree): die 591.84 x 289.44 um; 30 rounds of global route without overflow against 274 on top-route-8; figures before the repair after global route (runs/top-fp-1.rst)
top-clock-1c,2026-12-21,lyttelton_amo,clock tree (trial),-0.032,-0.10,,,,,,,5360bad,structured tree (flow/lyttelton_amo/clock_pre.tcl and clock.tcl) on top-route-8's placement with bank-route-8's views: top registers' skew 27.1/17.0/21.6 ps slow/typ/fast (stock 168/153/143); bank pins 285/221/188 ps spread under 2 ps; port registers within 18 ps of their mean; worst register clock slew 36 ps; 6933 hold buffers (runs/top-clock-1.rst)
eco-size-1,2026-12-21,amo_bank,ECO size,-0.222,-46.33,-0.017,,,6309.0,42709,59.5,9264da7,flow/eco/report.py without --prod on bank-route-8 with bank-signoff-3's parasitics: at 10 ps of hold uncertainty 112 endpoints fail (38 at 5 ps) and 471 data nets exceed 140 ps (185 over 200); 583 cells estimated against 1281 (3%); a base clean at its own margins would leave 360 (0.84%); flow/eco uncommitted
eco-size-1,2026-12-21,lyttelton_amo,ECO size,-0.329,-159.33,-0.274,,,8914.6,64424,71.9,9264da7,flow/eco/report.py without --prod on top-route-8 with top-signoff-3's parasitics and the routed bank's views: 3643 hold endpoints fail at 10 ps (3259 at 5 ps) and 5851 data nets exceed 140 ps (2171 over 200); 9494 cells estimated against 1933 (3%); a clean base would leave 4064 (6.31%) of which 3680 nets between 140 and 200 ps at the slow corner
eco-trial-1,2026-12-21,amo_bank,ECO trial (repair; route not run),-0.144,-3.39,-0.026,,,6365.5,43289,59.9,d31408e,make eco-bank on bank-route-8 in /work/eco-work with bank-signoff-3's parasitics: 692 cells changed (580 buffers and 112 resized; 1.62%) in 3 min 43 s at 2.2 GB; the route stopped at 11.6 GB (12 GB cap) 20% into its first round; a stand-in left the touched nets unrouted for the stages after it (5 min 33 s); signoff frozen placement goals pass with eco_changed_pct 1.7139; figures after leave the touched nets unrouted; flow/eco uncommitted
scan-shift-8,2026-12-22,amo_bank,scan shift,,,,,,,,,0e8c5c9,make scan-shift-bank on bank-route-9's 6_final.v: 8 chains of 1035 and 1036 flops shift 1100 cycles with no mismatch
bank-route-9,2026-12-21,amo_bank,synthesis to GDS and views,-0.008,-0.03,0.010,0,0,5898.6,37355,55.8,5360bad,edge columns 137.916 x 98.55 um; pins 2.6 tracks apart with the element group in the middle; 60% band on the pin edge; element ports 350 ps outside; M5 straps 0.216 at 2.7 um; scan by clock net; figures at global route after repair; detailed route 9 rounds 1 h 56 min at 8 threads to 0 violations; the final report's grid analysis left out (runs/bank-route-9.rst)
metrics-r9,2026-12-22,amo_bank,metrics,,,,,,5941.9,38842,51.5,0e8c5c9,make metrics-bank-area metrics-bank-clock-slow metrics-bank-clock-fast on bank-route-9: utilization 51.5% (55.8% with macros and taps); SLVT 9.6% of logic cells; hold buffers 3.58% (2915); skew 105.8 ps slow (FAIL) and 61.1 ps fast
bank-signoff-4,2026-12-22,amo_bank,sign-off (whole; --record),-0.028,,0.009,,0,5898.6,37355,55.8,0e8c5c9,SIGNOFF FAIL on bank-route-9: 20 passed; grid failed (OpenROAD's connectivity fault), routing drc lvs clocks failed only on stale pending rows; open ir slack electrical; 28 min at -j 8
ci-rehearsal-5,2026-12-22,both,CI,,,,,,,,,cc361da,clean clone with an empty HOME and a read-only copy of the shared folder beside it: ci: 7 passed 0 failed in 1394 s (nice -n 10 beside a sign-off run)
bank-signoff-5,2026-12-22,amo_bank,sign-off (whole; --record),-0.028,,0.009,,0,5898.6,37355,55.8,258e105,SIGNOFF OPEN on bank-route-9 with the stale rows removed: 24 passed; open grid and ir (OpenROAD's connectivity fault) slack and electrical; 31 min at -j 8
top-grt-probe-1,2026-12-22,lyttelton_amo,global route (probes),,,,43 gcells,,,,,f20fdd8,probes on the top trial's 4_cts.odb (commit 68d2611 flow): with the tree's non-default rule global route dropped the rule one net at a time and did not end; without it 6688 gcells over after 2 rounds and overflow left after 30; with every other M6 strap removed 43 after 30 rounds (63 min); the overflow stands at the dispatch window (x 140 to 200 um) (runs/top-grt-probe-1.rst)
top-spine-100,2026-12-22,lyttelton_amo,placement to global route (trial),-0.038,-0.66,-0.153,,,11080.3,79167,68.4,2aa5150,SPINE_HEIGHT=100 on make's command line with bank-route-9's views: placement repair buffered 7380 nets to the 140 ps target (15904 buffers) and the top came to 69791 cells placed and 79167 after the tree; global route stopped at its 13th extra round to free the cores (runs/top-grt-probe-1.rst)
bank-route-10,2026-12-22,amo_bank,synthesis to GDS and views,0.003,0.00,0.002,0,9,5982.2,38299,56.4,9c3077a,scan_out buffers at their ports; register files' clock pins balanced (9 buffers); global-route repair slew 20% inside and setup 30 ps past zero; global route 0 overflow after repair (-132 to -21 ps); detailed route 9 rounds 2 h 2 min 18.1 GB to 9 markers; last repair 706 Vt swaps -36.4 to +3 ps with extracted parasitics (runs/bank-route-10.rst)
bank-signoff-6,2026-12-22,amo_bank,sign-off (whole),-0.002,,0.002,,9,5982.2,38299,56.4,9c3077a,SIGNOFF FAIL on bank-route-10: 22 passed; failed routing (the router's 9 markers) lvs (1 short to VSS) and record (run without --record); open grid and ir (tool rows) slack (-2.0 ps on 2 endpoints) electrical (73/91/99 pins on 3 nets of elem_set's fan-out); 32 min at -j 8
metrics-r10,2026-12-22,amo_bank,metrics,,,,,,,,52.3,9c3077a,make metrics-bank-area metrics-bank-clock-slow metrics-bank-clock-fast on bank-route-10: utilization 52.3%; SLVT 15.8% of logic cells; hold buffers 4.38%; skew 84.1 ps slow (FAIL; g_data[1] 26 ps after the latest register) and 45.4 ps fast
scan-shift-9,2026-12-22,amo_bank,scan shift,,,,,,,,,9c3077a,make scan-shift-bank on bank-route-10's 6_final.v: 8 chains of 1035 and 1036 flops shift 1100 cycles with no mismatch; 1 min 29 s
eco-size-2,2026-12-22,amo_bank,ECO size,-0.002,,0.002,,,5982.2,38299,,9c3077a,flow/eco/report.py without --prod on bank-route-10 with bank-signoff-6's parasitics: 4 hold endpoints at 10 ps and 119 data nets over 140 ps; about 123 changes against 1149 (3%)
ci-rehearsal-6,2026-12-22,both,CI rehearsal,,,,,,,,,98554f2,.ci/run on a clean clone with an empty HOME: 7 passed 0 failed in 1471 s
ci-rehearsal-7,2026-12-22,both,CI rehearsal,,,,,,,,,c4abfc4,.ci/run on a clean clone with an empty HOME: 7 passed 0 failed in 1505 s
bank-route-11,2026-12-22,amo_bank,GDS and views,0.0022,,0.0088,0,0,6001.1,,52.4,dc64393,clean build: global route no overflow; detailed route 0 violations after 8 rounds (2 h 0 min at 8 threads); 4 buffers ahead of the data register files' clock pins
metrics-r11,2026-12-22,amo_bank,own metrics,,,,,,,,52.4,dc64393,bank skew 70.3 ps slow and 56.2 ps fast (at most 80); SLVT 10.6%; hold buffers 4.90% of cell area
bank-signoff-7,2026-12-22,amo_bank,sign-off (whole),0.0022,,0.0088,,0,6001.1,,,dc64393,SIGNOFF FAIL on bank-route-11: 21 passed; failed routing lvs slack (pending rows with nothing left to cover) and clocks (63.8 ps typical on one pin); open grid ir (tool rows) electrical (34/21/30 pins); 22 min at -j 10
ci-rehearsal-8,2026-12-22,both,CI rehearsal,,,,,,,,,3121445,.ci/run on a clean clone with an empty HOME: 7 passed 0 failed in 3253 s (at nice 19 beside two detailed routes)
bank-route-12,2026-12-22,amo_bank,detailed route (stopped),-0.030,-0.17,0.014,0,,6001.1,38669,56.6,3121445,clean build; figures at global route; hold repair stalled at 13.2 ps for 600 rounds; stopped in detailed route round 3 (4327 after round 2) to free the cores for bank-route-13
top-place-11,2026-12-22,lyttelton_amo,global route (trial),-1.452,-313.60,-2.291,0,,10273.9,74518,70.3,1383ad2,dispatch window spread by a 65% partial blockage in global placement; u_dispatch 20676 cells at about 26% of the site area; global route 14 min 38 s with no overflow (top-route-8: 274 gcells); the hold repair after it stopped at its 5% buffer cap (RSZ-0060); placed bank views throughout; area and cells from the tree step
bank-route-13,2026-12-22,amo_bank,detailed route (stopped),-0.018,-0.03,0.012,0,,5954.0,37925,56.2,1e46ee6,figures at global route; register files' own clock buffers (5) and hold repaired to 12 ps (222 buffers); detailed route 63 violations after round 4 when stopped
ci-rehearsal-9,2026-12-23,both,CI rehearsal,,,,,,,,,9ada827,.ci/run on a clean clone with an empty HOME: 7 passed 0 failed in 2600 s (at nice 19 beside the bank's detailed route and a top trial)
top-place-12,2026-12-23,lyttelton_amo,global route (trial),-0.0087,,-0.1742,0,,10128.5,72681,70.2,9ada827,top-place-11 again with the placed bank's views written with an ideal clock; tree and global route on views of bank-route-14's global-route database written by hand; tree setup -2 ps hold -181 ps; global route 14 min 41 s with no overflow; setup repair to -8.7 ps; hold repair stopped at its 5% cap (RSZ-0060; 3944 buffers) at -174.2 ps on scan links from core_clk into the divided reg_clk branch (225 ps later); area and cells from the tree step
bank-route-14,2026-12-23,amo_bank,placement to GDS,-0.0068,-0.03,0.0062,0,0,5954.0,37925,52.0,64eafa0,clean build at 8 threads: tree and global route as bank-route-13; detailed route clean after nine rounds in 3 h 59 min (21383 4641 4019 432 63 18 16 16 0); last repair 40 Vt swaps; sign-off (bank-signoff-8) setup -6.8 ps on 9 endpoints and 29/47/66 slew pins over on one 50-pin net; skew 61.8/47.8 ps; hold buffers 3.98%; utilization by the own script
bank-signoff-8,2026-12-23,amo_bank,sign-off (whole),-0.0068,-0.03,0.0062,,0,5954.0,37925,,64eafa0,SIGNOFF FAIL on bank-route-14: 23 passed; failed slack (-6.8 ps on 9 endpoints elem_set to the tag copies) and clocks (only the stale pending row; clock slew passes); open electrical (29/47/66 pins on one 50-pin net) and grid ir (tool rows); 51 min at -j 10
top-place-13,2026-12-23,lyttelton_amo,global route (trial),0.0002,,-0.0169,0,,10002.6,71460,70.2,dd981f1,top-place-12 again with the register block timed on core_clk through the divider's gate in the flow (two-corner sessions gave reg_clk mixed latencies) and divided flops first in each scan band; tree and global route on the routed bank-route-14 views; tree hold -58 ps with 5972 buffers; first global route with no overflow; setup repair to +0.2 ps; hold repair stalled at -16.9 ps (TNS -185.8 ps) on a scan link into u_mem_arbiter.g_slot[6] and was stopped; no database written; area and cells from the tree step
eco-route-probe-1,2026-12-23,amo_bank,ECO route probe,,,,,,,,,2b5d619,four probes routing only an ECO's touched nets on bank-route-14's final database (1 buffer from repair_design); each stopped in the router's first round with DRT-1231 (a pin without access point) even with 898 neighbouring nets routed again; the ECO keeps its full route
bank-eco-1,2026-12-23,amo_bank,last repair on routed database,0.0098,0,0.0062,0,0,5954.0,37925,52.0,2b5d619,bank-route-14 with the last repair reading the SDC again on the routed tree: start -35.5 ps; 304 Vt swaps to +10.0 ps; sign-off setup +9.8 ps; SLVT 14.1%; skew 61.8/47.8 ps; hold buffers 3.98%; scan shift passes (metrics-r15)
bank-signoff-9,2026-12-23,amo_bank,sign-off (whole; --record),0.0098,0,0.0062,,0,5954.0,37925,,2b5d619,SIGNOFF FAIL on bank-eco-1: 24 passed; slack failed only on its stale pending row (setup +9.8 ps slow; hold +6.2 ps fast); open electrical (29/47/66 pins on the 50-pin net of place6306) and grid ir (tool rows); 90 min at -j 4 beside the prod ECO route
top-place-14,2026-12-23,lyttelton_amo,global route (trial),-0.0141,,-0.0348,0,,9770.3,68369,70.0,374edf5,top-place-13 again with each scan band grouped by clock net (362 links between clock nets against 3529 by location on the same placement); tree hold -53 ps with 2459 buffers (5972 before); first global route with no overflow; setup repair to -14.1 ps; hold repair at -34.8 ps (TNS -15.45 ns) after 220 rounds and 856 buffers on functional fill_data endpoints and still gaining when stopped at the time limit; no database written; area and cells from the tree step
eco-prod-1,2026-12-23,amo_bank,prod ECO (repair; route; final step resumed at 78bb836),-0.0248,-0.3036,0.0002,,0,5975.3,38089,,2b5d619,make eco-bank ECO_THREADS=8 on bank-eco-1: repair 177 changes (0.47% of 37925) on 317 nets; full route over the kept guides clean after 14 rounds in 4 h 27 min (peak 18.5 GB); first final step stopped on PSM-0069 and was resumed with the grid analysis left out; ECO report fails 8 of 28 items: setup -24.8 ps slow and 228/52/75 data pins over 140 ps (slow/typ/fast) after the route; hold met at 10 ps; SLVT 14.11%; hold buffers 3.97%
prod-signoff-1,2026-12-23,amo_bank,prod sign-off (whole; --record),-0.0248,-0.3036,0.0002,,0,5975.3,38089,,78bb836,SIGNOFF FAIL amo_bank-prod on eco-prod-1: 26 passed (frozen, change share 0.47%, macros, lvs, routing, drc, equiv, clocks, bench); failed slack (setup -24.8 ps slow, 38 endpoints), electrical (228/52/75 pins over 140 ps, worst macro_delay_38259/Y 164.1 ps slow, _37664_/B 171.5 ps fast), grid and ir (tool rows); 5400 s at -j 3
top-grt-15,2026-12-23,lyttelton_amo,global route (top-place-14 continued; 4 threads),-0.047,-0.18,0.002,0,,10453.6,75527,70.4,d318cb8,the global-route stage of top-place-14 run to its end from the tree database: no overflow; slew repair 2337 buffers in 1622 nets (2718 s); setup repair to -14.1 ps; hold repair 1242 buffers on 1867 endpoints in 7698 s to +2.4 ps (margin 10 not reached); setup then -47 ps; first written global-route database of the spread floorplan
mutants-5,2026-12-23,lyttelton_amo,formal (top 102; five tasks),,,,,,,,,297608c,top 102 tasks free list_ends free_entries live_entries ranks with yices at --timeout 3000 --jobs 2: all TIMEOUT; NOT PROVED; 9011 s
bank-eco-2,2026-12-23,amo_bank,electrical repair and route on routed database; last repair,0.0106,0,0.0055,0,0,5956.7,37943,52.0,297608c,make bank-eco-route (12 threads) on bank-route-14: net6305 (50 loads) and net6313 (80) split into 6 and 8 groups behind BUFx4f SLVT; 4 more buffers; 18 changes; full route over kept guides clean after 10 rounds (20849 4597 3772 410 67 26 19 14 14 0) in 12033 s, peak 31.5 GB; last repair -35.2 ps to +10.0 ps with 300 Vt swaps; skew 61.1/47.4 ps; SLVT 14.1%; hold buffers 3.98%; scan shift passes (metrics-r16)
bank-signoff-10,2026-12-23,amo_bank,sign-off (whole; --record),0.0106,0,0.0055,,0,5956.7,37943,,297608c,SIGNOFF FAIL on bank-eco-2: 25 passed; electrical failed only on its stale pending row (no pin over 200 ps at any corner; row removed); open grid and ir (tool rows, the same 2000 pins cut off with signoff 1.6d); setup +10.6 ps slow, hold +5.5 ps fast; power 54.7 mW; about 45 min at -j 12
grid-probe-1,2026-12-23,amo_bank,grid check probes (placed bank),,,,,,,,,1774ec4,check_power_grid fails both nets with every layer under the M5 pin straps unconnected; passes both once M6 straps lie over M5 (pins on M5 or M6); M4 shapes added at each V4 via change nothing; the core grid without the register files' grid fails too
bank-route-15,2026-12-24,amo_bank,clean build (nets of many loads split at global route); route; last repair,0.002,0,0.006,0,0,5968.4,38039,52.1,2741f39,clean build on a new machine: tree as bank-route-14; global route split 24 nets (21 to 80 loads) over 140 ps into groups of 12: setup -12 ps hold +12 ps no overflow; detailed route at 12 threads clean after 12 rounds (21214 4750 4005 509 104 41 28 15 15 1 1 0) in 1 h 50 min 19.3 GB; no pin over an electrical limit on the routed database (no second route); last repair -28.9 to +2 ps with 355 Vt swaps; build about 2 h 35 min
bank-signoff-11,2026-12-24,amo_bank,sign-off (whole; --record),0.0019,0,0.0063,,,5968.4,38039,,1774ec4,SIGNOFF FAIL: 23 passed; routing drc lvs failed on the pass-through's database written after extraction (15528 M2 min-area markers; 3 M2 shapes missing from the GDS); grid ir open; fixed in 2741f39
bank-signoff-12,2026-12-24,amo_bank,sign-off (whole; --record),0.0019,0,0.0063,,0,5968.4,38039,,2741f39,SIGNOFF OPEN amo_bank: 26 passed; open grid and ir (tool rows); setup +1.9 ps slow (under the 4 to 6 ps flat margin); hold +6.3 ps; power 54.7 mW; about 25 min at -j 10
metrics-r17,2026-12-24,amo_bank,own metrics on bank-route-15,,,,,,,,52.1,2741f39,all PASS: utilization 52.1%; SLVT 13.8%; hold buffers 3.97%; skew 59.7 ps slow 45.6 ps fast; scan shift of all 8 chains
eco-prod-2,2026-12-24,amo_bank,prod ECO route stage (swaps tried first; stopped at its route),,,,,,,38039,,2741f39,swaps alone: 857 to 480 data pins over 140 ps with 59 driver swaps; setup +1.8 ps hold +1.3 ps at 10 ps uncertainty; verdict not clean; repair with buffers: 47 nets split; 383 buffers; 3 hold buffers; 611 changes (1.61%); 942 nets to route; route stopped in its first round at 3 threads
mutants-6,2026-12-24,lyttelton_amo,formal (top 102; five tasks; z3 and pdr),,,,,,,,,1774ec4,free list_ends free_entries live_entries ranks: smtbmc z3 at 3000 s all TIMEOUT; abc pdr at 2400 s free and list_ends TIMEOUT then stopped; NOT PROVED
grt-trial-1,2026-12-24,amo_bank,global route (trials on bank-route-15 tree database),0.016,0.00,0.012,0,,6147.7,39260,,a8a966f,four copies of the global-route stage with a split of nets of more than 16 loads on setup paths under 30 ps and slew aims of 160/120/110/100 ps: setup +13/+13/+16/+4 ps and 38220/38740/39260/39949 cells; figures of t3 (110 ps) whose settings the stage takes; routed slews over 140 ps on bank-route-15 were 1.16 times the estimate at the median (runs/grt-trial-1.rst)
top-cts-probe-1,2026-12-24,lyttelton_amo,tree step (probe; bank-route-15 views),0.000,0.00,-0.065,,,9749.3,68367,70.0,e17de1f,top placed at 4 threads and its tree step on bank-route-15 final views: 2499 hold buffers left -65.3 ps; 555 misses of which 500 are u_ingress D pins from in_data (worst -30 ps); the registers lie within 16 ps of the mean arrival; the 5% derates on the clock paths that the port budgets reference register and the port registers do not share put their hold launch and capture 54 ps apart at the fast corner (runs/top-cts-probe-1.rst)
top-grt-16,2026-12-24,lyttelton_amo,global route (trial; bank-route-15 views; 4 threads),-0.007,-0.07,0.003,0,,10390.2,75243,70.4,97e70a7,tree step with its own hold repair (2940 buffers in 15 s; hold +10 ps at the tree); global route no overflow; slew repair 2118 buffers (1499 s); setup repair to -4.9 ps; hold repair 1794 buffers in 1412 s from -16.0 to +2.8 ps (top-grt-15: 7698 s from -47.7); stage about 65 min against 3.5 h (runs/top-grt-16.rst)
bank-route-16,2026-12-24,amo_bank,global route to views (slew aim 110 ps; critical fan-outs split),0.012,0,0.004,0,0,6147.7,39260,53.7,e17de1f,from bank-route-15's tree: global route split 19 slow nets and 54 critical fan-outs: setup +16 ps hold +12 ps no overflow; detailed route clean after 14 rounds in 2 h 3 min at 12 threads (19.4 GB); no pin over a limit on the routed database; last repair 14 Vt swaps -1.6 to +12 ps (runs/bank-route-16.rst)
bank-signoff-13,2026-12-24,amo_bank,sign-off (whole; --record),0.0110,0,0.0041,,0,6147.7,39260,,e17de1f,SIGNOFF OPEN amo_bank: 26 passed; open grid and ir (tool rows); setup +11.0 ps slow; hold +4.1 ps fast; power 54.9 mW; 38 min at -j 6 beside the prod ECO and the top
metrics-r18,2026-12-24,amo_bank,own metrics on bank-route-16,,,,,,,,53.7,e17de1f,all PASS: utilization 53.7%; SLVT 15.5%; hold buffers 3.84%; skew 63.2 ps slow 49.7 ps fast; scan shift of all 8 chains
eco-prod-3,2026-12-24,amo_bank,prod ECO (Vt swaps alone; clean verdict),,,,,,6147.7,39260,,e17de1f,make eco-bank on bank-route-16: verdict clean with one hold swap (BUFx3 L to R): setup +11.5 ps hold +1.8 ps at 10 ps uncertainty; 0 data pins over 140 ps; 4 clock-balance buffer outputs over (161.8 to 164.1 ps) that the report counts as data and fails 2 of 28 items; nothing routed again (runs/eco-prod-3.rst)
top-grt-17,2026-12-24,lyttelton_amo,placement to global route (bank-route-16 views),-0.011,-0.06,0.006,0,,10294.1,74025,70.3,400e25d,tree step hold +10 ps with its own hold repair (2314 buffers); global route no overflow; slew repair 2072 buffers (1691 s); setup repair to +0.05 ps; hold repair 1187 buffers in 1120 s to the full 10 ps margin; setup -11 ps after it; the stamps stand (runs/top-grt-17.rst)
prod-signoff-2,2026-12-24,amo_bank,prod sign-off (whole; --record),0.0110,0,0.0018,,0,6147.7,39260,,e17de1f,SIGNOFF FAIL amo_bank-prod on eco-prod-3: 26 passed (frozen with 0.0025% changed; macros; lvs; routing; drc; equiv; clocks; bench; gatesim; coverage; mutants); slack failed only on its stale pending row (every slack item passed: setup +11.0 ps slow; hold +1.8 ps fast at 10 ps uncertainty); open electrical (4 clock-balance buffer outputs 161.8 to 164.1 ps against 140) and grid and ir (tool rows); 62 min at -j 4 beside the top
prod-slack-1,2026-12-24,amo_bank,prod sign-off (--only slack,lock),0.0110,,0.0018,,,,,,b19357a,after the prod setup pending row was removed: lock and slack pass (setup +11.0 ps slow; hold +1.8 ps fast at 10 ps uncertainty); SIGNOFF PARTIAL as an --only run is
top-route-9,2026-12-24,lyttelton_amo,detailed route (top-grt-17; up to 21 rounds),,,,0,0,,,,b19357a,detailed route clean after 6 rounds (37948 7139 5818 255 13 0) in 47 min 45 s at 12 threads; 24.2 GB peak; the first pass left 50491 after its first round (runs/top-route-9.rst)
top-final-9,2026-12-24,lyttelton_amo,final step and GDS (top-route-9),,,,,,,,,b19357a,make top-gds on top-route-9 ended (exit 0); the stock final report read a static drop of 3.10% on VDD and 2.23% on VSS with the flow own sources (not sign-off, whose ir check reads the bumps); no sign-off of the top was run
rtl-reset-writes-1,2026-12-24,lyttelton_amo,testbench,,,,,,,,,1b26fcd,reset_writes fails on the frozen RTL (14 of 15 bench items) and passes with the flush pulse masked by the register reset and the aborted bit's clear gated by the core reset
ci-rehearsal-3,2026-12-24,both,CI,,,,,,,,,4cc3ca5,clean clone with an empty HOME: ci: 9 passed 0 failed in about 72 min at nice 19 beside the bank's 12-thread detailed route; the coverage runs took 2925 s and 2942 s there
bank-route-17,2026-12-24,amo_bank,detailed route (unfinished),0.017,0.00,0.006,0 gcells,2,6158.2,39413,57.8,8c0c500,clean build; register-file clock chains in BUFx8; fresh global route after the hold repair (the incremental one read -176 ps on detoured guides); timing at global route; route left 2 violations after round 12 and was stopped in round 13 when the session ended
top-place-15,2026-12-24,lyttelton_amo,placement,-0.000,-0.00,-0.063,,,9165.8,64205,69.7,dafaa0b,clean build on the changed register path; 37757 cells at synthesis; views of bank-route-17's placed bank; ideal clock
bank-route-18,2026-12-25,amo_bank,detailed route (bank-route-17 stamps),0.017,0.00,0.006,0 gcells,1,6158.2,39413,57.8,6e2f3af,detailed route at 12 threads to its cap of 21 rounds in 5 h 8 min: 22182 5337 4446 551 144 35 23 22 22 3 3 2 2 then 1 for rounds 13 to 20 (a short of a clock-gate output to VSS on M3); timing figures are the global route's; the second route and later stages follow (runs/bank-route-18.rst)
route-fix-1,2026-12-25,amo_bank,route mend (bank-route-18),,,,,0,,,,1224b9b,recorded mend of the one M3 short (clock-gate output of tag 55 to a VSS via-stack pad): 6 points of the wire one track east; router checker on a 1.5 um window after the mend: 0 markers; a bad mend (two tracks east) stopped the stage with 7 markers; runs/bank-route-18.rst
bank-signoff-14,2026-12-25,amo_bank,sign-off (17 checks then stopped; routing and drc alone),0.0102,0,0.0088,,0,6158.2,39413,,46e01d9,route-fix-1's database with its routed misses left to Vt swaps (9 pins to 2): electrical FAIL on place6619/A 238.3 ps and hold9875/A 219.9 ps at the slow corner; routing PASS (the mend agrees); drc PASS; grid OPEN tool row; setup +10.2 ps hold +8.8 ps; runs/bank-signoff-14.rst
top-place-16,2026-12-25,lyttelton_amo,placement,-0.000,-0.00,-0.063,,,9165.8,64205,69.7,46e01d9,floorplan and placement again on bank-route-18's abstract (the bank LEF changed at its views): the same figures as top-place-15; the tree step was stopped at its start to wait for the bank's second route
drt-incr-probe-1,2026-12-25,example,detailed route after a repair (the flow's gcd example),,,,,,,,,7d4e8f9,the router assigns tracks to every guide and runs every round over the die after repair_design's 12 buffers, in a fresh session and after a route in the same session alike: a repair with buffers costs a route of the whole block; runs/drt-incr-probe-1.rst
bank-route-19,2026-12-25,amo_bank,detailed route and mend (clean build; new machine),0.017,0.00,0.006,0 gcells,0,6158.2,39413,57.8,6d514e6,every figure repeats bank-route-18: 21 rounds in 2 h 2 min at 12 threads (5 h 8 min there) with the same counts and the same M3 short; the recorded mend applied unchanged; timing figures are the global route's
top-place-17,2026-12-25,lyttelton_amo,placement (pin order by name),0.000,0.00,-0.068,,,7863.2,54680,68.9,6d514e6,two runs before the fix gave 64994 and 64093 cells (the AXI pins sorted by the timer's handles); after it two runs gave the same database at every step; global placement reverted to its snapshot at overflow 0.184 and placement's repair inserted 1880 buffers (12285 before)
mutants-8,2026-12-25,lyttelton_amo,formal (top 102; split into 216 tasks),,,,,,,,,6d514e6,PROVED: 216 sby tasks PASS by induction at depth 1 (Yices; Z3 for three groups) in 2699 s at 2 processes; assumes scan_mode low and one fill per fill credit at the bank; --bad equality UNKNOWN (not proved) and a turned list assert FAIL from reset in 19 s
fill-credit-1,2026-12-25,lyttelton_amo,formal (fill stage credit rule),,,,,,,,,30289bc,PASS by abc pdr in 1 s and by k-induction at depth 4 (yices) for all 8 banks; --bad (no credit check) FAIL at step 7; assumes the bank's one fill_credit pulse per fill (top_102's fill-group assert); top and bank wiring matched as text
bank-signoff-15,2026-12-25,amo_bank,routed repair with second route; sign-off (whole; --record),0.0143,0,0.0087,,0,6158.9,39422,57.8,6d514e6,routed repair: 9 buffers in 11 nets and a second route clean after 9 rounds (2 h 8 min at 12 threads); last repair 6 swaps; SIGNOFF FAIL at -j 8 in 58 min: 25 passed (routing drc lvs slack bench coverage mutants gatesim among them); grid and ir OPEN (tool rows); electrical FAIL on hold9875/A 219.9 ps against 200 (input net of fill_index[2])
top-cts-6,2026-12-25,lyttelton_amo,tree step (top-place-17; bank-signoff-15 views),-0.046,-0.08,0.010,,,8763.3,62508,69.4,6d514e6,changed RTL (dafaa0b) on the current bank's final views; global route and later stages not ended at the time of this record
bank-pins-1,2026-12-25,amo_bank,global route (probe: pins between the macro columns),0.024,0.00,0.010,0,,6110.6,38862,57.4,1b8dd6d,probe in a scratch build with the new floorplan.tcl: pins 2.4 tracks apart from x 11.353 um; no port net round a column (fill_index[2] guide 74.1 um half-perimeter on bank-route-19); detailed route stopped in round 2 (20655 after round 1); the top placed on its views converged (no GPL divergence); runs/bank-pins-1.rst
top-grt-18,2026-12-25,lyttelton_amo,global route (top-cts-6; stopped),-0.229,-30.95,-0.160,0,,,,,1b8dd6d,17 extra rounds to remove overflow (none on top-grt-17); figures before repair on global-route parasitics; stopped in the slew repair when the bank's pin plan changed; runs/top-grt-18.rst
top-place-18,2026-12-25,lyttelton_amo,placement (probe: bank-pins-1 views with a zero clock tree),-0.002,-0.01,-0.004,,,9409.4,65809,69.8,f844a16,scratch worktree; global placement converged at iteration 362; without the zero tree the repair stayed at -203.6 ps on 1258 bank inputs (placed views' clock-tree paths 547.8/3670.1 ps); runs/top-place-18.rst
bank-route-20,2026-12-25,amo_bank,synthesis to GDS (pins between the macro columns),0.012,0.00,0.008,0,0,6111.1,38867,57.4,f844a16,detailed route clean after 10 rounds (1 h 38 min at 12 threads); routed repair 5 changes and a second route clean after 8 rounds (1 h 26 min); last repair 6 Vt swaps; views.tcl as at c42e20a; runs/bank-route-20.rst
bank-signoff-16,2026-12-25,amo_bank,sign-off (parasitics; slack; electrical only; not recorded),0.0118,0,0.0075,,,6111.1,38867,,c42e20a,slack PASS; parasitics PASS; electrical OPEN on its pending row: 4 pins over 200 ps at every corner in both modes (retire_valid 270.9 ps; place6913/A 238.8; wire11921/A 237.4; grt_split_0_012277/A 231.0 at the slow corner); runs/bank-route-20.rst
metrics-r20,2026-12-26,amo_bank,project measurements and scan shift (bank-route-20),,,,,,6111.1,38867,53.4,78642d5,make metrics-bank PASS: skew 65.4 ps slow and 37.9 ps fast; utilization 53.4%; SLVT 11.5% of logic cells; hold buffers 3.83% of cell area; make scan-shift-bank PASS on 8 chains; runs/bank-route-20.rst
top-place-19,2026-12-26,lyttelton_amo,placement (bank-route-20 abstract; placed views with a zero clock tree),-0.023,-0.03,-0.004,,,9110.8,63659,69.6,acc8e66,global placement converged at iteration 376; setup repair left in_ready at -20 ps (1 endpoint); ideal clocks; runs/top-place-19.rst
