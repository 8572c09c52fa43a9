run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
R001,2026-12-19,dcba977,ha_slice,synthesis,,,,,,5063,32 entries: 35742 cells and 5236 flops
R002,2026-12-19,8dd8e4f,ha_slice,synthesis,,,,,,3540,24 entries: 23916 cells
R003,2026-12-20,5d861ce,ha_slice,detailed placement,0.0675,0,-0.0087,0,,3981,133.5 x 83.4 um; utilization 37.3%; hold at FF with ideal clocks; overflow from a global-route trial
R004,2026-12-20,073d3f5,ha_slice,detailed placement,0.0936,0,,,,3950,126.9 x 79.38 um; utilization 41.0%
R005,2026-12-20,543cec5,ha_top,detailed placement,-0.1263,,,,,84858,570.24 x 285.12 um; reg-to-reg before timing repair; flow-mode scan_en path -2.383
M001,2026-12-20,b1d473a,models,rumur,,,,,,,message 21.9M states 205 s; pipeline 4.7M states 114 s; no error
B001,2026-12-20,543cec5,both,bench,,,,,,,slice 11 of 11 and top 16 of 16 items; 1000/2000/1000 per kcycle; latency 10
R006,2026-12-20,543cec5,ha_top,setup repair at placement,-0.0014,-0.0021,,,,,repair_timing in func on the placed top; 226 violating endpoints down to 2
B002,2026-12-20,cc26085,both,mutants,,,,,,,slice 29 of 30 and 20 of 20 caught; top 21 of 30 (open) and control passed
R007,2026-12-20,b3e9668,ha_slice,GDS,0.0109,0,0.0017,0,0,4232,tree and route; flow figures at global route; 11734 router violations down to 0 in 7 iterations; 43.9% routed
R008,2026-12-20,68afe2c,ha_top,clock tree,-0.2817,,-59.4,,,,four tree attempts; scan_en multicycle lost its -to clock in write_sdc and moved register-domain hold by 70 ns; now an early arrival
R009,2026-12-20,68afe2c,ha_slice,sign-off,-0.0302,-0.0594,0.0025,0,0,4232,layout of R007; SIGNOFF FAIL on slack and electrical (61 slew pins); IR 0.28%; power 15.8 mW; DRC 0
R010,2026-12-20,67d8cd7,ha_slice,ECO trial,-0.0302,-0.0594,0.0050,,652368,,six trials; repair cleared setup by estimate; router read 652368 violations; no database
B003,2026-12-20,68afe2c,ha_top,mutants and coverage,,,,,,,top 27 of 30 and 19 of 20 caught; coverage 100% lines and branches at the top; slice 100% and 99.1%
R011,2026-12-20,176a310,ha_top,global route,0.0112,0,0.0095,0,,,flow figures at SS and FF; 2195 hold buffers at the tree and 234 at global route; detailed route 13529 violations after its first pass and unfinished
R012,2026-12-20,67d8cd7,ha_top,early and function sign-off,,,,,,,early on the global route: lock placement exceptions constrained sdc pass; bench coverage 100%; mutants 27 of 30 and 19 of 20
M002,2026-12-20,ed7828c,models,rumur,,,,,,,message 21.9M states 219 s with agent rule C6; pipeline 4.7M states 134 s; no error; beside two routing runs
R013,2026-12-20,176a310,ha_top,sign-off,,,-0.4009,0,0,,detailed route 13529 violations to 0 in 8 passes (1 h 42 min); SIGNOFF FAIL: setup met; hold func FF -26.7 ps and shift SS -400.9 ps; 401 slew pins; port skew 83.8 ps; IR VSS 6.64%; flat func slow setup -218.5 ps
R014,2026-12-20,8ce3f14,ha_slice,GDS,0.0354,0,,0,0,4173,121.608 x 76.14 um; 47.2% routed; 12620 router violations to 0 in 7 passes; flow figures at global route
R015,2026-12-20,8ce3f14,ha_slice,sign-off,-0.0179,-0.1546,0.0067,0,0,4173,layout of R014; SIGNOFF FAIL on slack (listed) and a stale electrical row; electrical pass; IR 0.28%; power 15.7 mW
R016,2026-12-20,aadbf59,ha_slice,GDS,0.0705,0,-0.0190,0,0,4171,setup margin 70 ps from the tree on; 12201 router violations to 0 in 7 passes (56 min); flow figures at global route
R017,2026-12-20,aadbf59,ha_slice,sign-off (stopped),0.0087,0,-0.0196,0,0,4171,layout of R016; setup met in every mode and corner; hold -19.6 ps SS and -15.3 ps FF at the 33 port-retimed flops; mutants gatesim power ir drc not finished
R018,2026-12-20,fdefb5c,ha_slice,GDS,0.0454,0,0.0042,0,0,4186,67 kept hold buffers before the 33 port-retimed flops after the tree's repair; the global route's repair stopped on 79 port paths; 11990 router violations to 0 in 7 passes (42 min); 47.4% routed
R019,2026-12-20,fdefb5c,ha_slice,sign-off,-0.0201,-0.2016,0.0069,0,0,4186,"layout of R018; SIGNOFF OPEN: every check passes but setup func SS (18 endpoints, listed); IR 0.28%; power 15.7 mW; mutants 29 of 30 and 20 of 20"
R020,2026-12-20,54a8d35 (branch r020),ha_slice,global route (stopped),-0.0155,,0.0150,0,,,trial: port hold buffers after the global route's repair; repair clean at +70.5 ps; 99 buffers (3 per port flop) left the port paths at -15.5 ps setup by estimate; not landed
R021,2026-12-20,eb287f0,ha_top,flat timing (sta only),-0.1460,-0.6428,-0.1002,,,,flat timing of R013 with the port reference of the top's sign-off; views with extracted wires and no driver move the top's own func FF hold from -26.7 to -73.4 ps against flat -100.2 ps
R022,2026-12-20,c3b0dd7,ha_slice,GDS,0.0618,0,0.0150,0,0,4169,budget 940/310 ps for the reset and mask; layer RC fitted to R018's extraction; setup margin 60 ps; flow figures at global route; 12555 router violations to 0 in 7 passes (2 h on 6 threads); 47.2% routed
R023,2026-12-20,4a8f564,ha_top,global route (stopped),0.0126,,0.0199,,,,"repair margins 20%, test_mode repaired, balanced levels, straps past the halo-edge rails; hold margin 46 then 20 ps; stopped for the views' fault"
R024,2026-12-20,4873632,ha_top,global route (stopped),0.0105,,-0.1077,,,,"views with extracted wires; hold -107.7 ps at u_slice2 inputs at FF, upper slices clocked over 80 um from the channel"
R025,2026-12-20,ddc3036,ha_top,global route (stopped),0.0110,,-0.1386,0,,,leaf per slice clock pin did not change the slices' clock nets; hold -138.6 ps at slice inputs at FF
R026,2026-12-20,4e6952a,ha_slice,sign-off,0.0261,0,0.0101,0,0,4169,layout of R022; SIGNOFF PASS (28 groups); hold SS +32.2 TT +19.6 FF +10.1 ps; IR 0.28%/0.27%; power 15.43 mW; mutants 29 of 30 and 20 of 20
R027,2026-12-20,cfdc080,ha_slice,ECO (route stopped),-0.0201,-0.2016,0.0085,,160,,own extraction before repair; setup +22.6 ps after repair by its own timer (1 VT swap and 11 buffers); router 859 then 169 then DRT-1231 in pass 3; R010's violations came from extraction rewriting the wires; no database
M003,2026-12-20,0ea3265,models,rumur,,,,,,,2 threads; message cut to 4 requests together: 9.0M states 175 s; pipeline 4.7M states 227 s; no error; outside reader fails under all three holder rules (C7); narrower hold passes
S001,2026-12-20,3ad74c9,ha_top,gate-level replay,,,,,,,seed 512 not reproduced; bench register-port race fixed; kit flop models race in zero-delay runs (make case-kit-flop-race)
B004,2026-12-20,c3ac447,both,CI dry run,,,,,,,"13 of 13 steps pass in 49.3 min at 6 threads on a loaded machine; coverage slice 100% and 99.1%, top 100% and 100%; mutants slice 29 of 30 and 20 of 20, top 27 of 30 and 19 of 20"
B005,2026-12-20,8262455,both,bench,,,,,,,"top 17 of 17 with the review cases R1 to R5 and seed 512 (1000/2000/1000 per kcycle, latency 10, runs 40 s in all); slice 11 of 11 at 4bf506b"
B006,2026-12-20,cbd88e6,both,hand-off views,,,,,,,"HANDOFF PASS: slice (layout of R022, extraction of R026) and top (R013); every load passes, cell lists pass (SLVT 15.9% and 12.8%), self-test passes"
B007,2026-12-21,c0fcd76,both,CI dry run,,,,,,,"13 of 13 steps pass in 37.7 min at 10 threads on a clean clone with an empty HOME; the top's function run (coverage and mutants) takes 2261 s, the slice flow to placement 1032 s"
R028,2026-12-21,77e6cfa (branch t_pinbuf),ha_top,global route (stopped),0.0127,,-0.1381,,,,"trial: a BUFx16f beside each slice clock pin, views of the signed slice R022; hold at the slices' inputs unchanged at FF (-138.1 ps); not landed"
R029,2026-12-21,77e6cfa (database of R028),ha_top,global route probes,,,-0.0962,0,,,"outside the flow: upper slices' clock nets routed round the slices through the vertical channels on M4 and M5 (40 to 51 fF), slice 1's clock pin 109 ps later at FF than planned; with clock nets on M6 and M7 the slices' inputs read -5 to -21 ps before repair"
R030,2026-12-21,389101f,ha_top,global route (stopped),,,-0.1828,0,,,clock nets on M6 and M7 and the tree on their RC; port registers within 51.8 ps of their mean at the tree; upper slices' clock still detoured unbuffered (slice 3: 196 ps and a 591 ps edge at FF); hold -182.8 ps at u_slice3 inputs
B008,2026-12-21,f45a8ba,both,CI dry run,,,,,,,13 of 13 steps pass in 55.6 min at 6 threads on a clean clone with an empty HOME; top-early now waits for top-views (the landing's CI had started it while the views were being rewritten and failed in 1 s)
R031,2026-12-21,ef1252d,ha_top,GDS,0.0106,,0.0200,0,0,,global route setup +10.6 ps and hold +20.0 ps (flow estimate); upper slices' clock fed through three buffers along the router's path; route 0 violations after 6 passes in 1 h 16 min at 13 threads; 36 chains flush; four-state pass; flat func slow -63.8 ps and fast hold -2.7 ps
B009,2026-12-21,5db7681,both,hand-off views,,,,,,,"HANDOFF PASS: slice (layout of R022, extraction of R026) and top (layout of R031, extraction of R032); cell lists pass (SLVT 15.9% and 11.6%; top 291,486 instances)"
R033,2026-12-21,05f997d (layout of ef1252d),ha_top,sign-off (slack and constraints),-0.0638,-1.088,-0.0063,,,,"layout of R031 with scan_in[35] and scan_out[35] timed against the register domain's tree: output hold at scan_out[35] met; hold at scan_in[35]'s flop -6.3 ps at FF (no port buffer; layout repaired against the old constraint); sdc, constrained and exceptions pass"
R032,2026-12-21,5db7681 (layout of ef1252d),ha_top,sign-off,-0.0638,-1.088,0.0034,0,,152882,"hold met at every corner (FF +3.4 ps); setup func SS -63.8 ps on 45 merge endpoints; output hold -0.6/-5.6 ps at scan_out[35]; 40 slew pins; clock slew 276.8 ps at one pin; port skew, IR (1.74%/1.79%), levels, LVS, gatesim 24/24, mutants 27/30 and 19/20 pass; power 135.4 mW; DRC not finished at landing"
R035,2026-12-21,34fd81d (layout of R022),ha_slice,release sign-off,0.0261,,0.0101,0,0,9259,SIGNOFF PASS with --release (nothing open): same figures as R026; 36 min at 3 threads
R034,2026-12-21,34fd81d,ha_top,GDS and sign-off (all but function and physical verification),0.0139,0,0.0007,0,0,152882,fitted layer RC; setup margin 65 ps and slew margin 40% from the gap to extraction; repair again at the end of global route; trunk sinks to leaves; chain input buffers; global route +65.4 ps / +20.0 ps; route 0 violations after 7 passes in 1 h 10 min at 13 threads; slack electrical clocks pass; flat timing passes; 36 chains flush; four-state pass
B010,2026-12-21,34fd81d,both,hand-off views,,,,,,,"HANDOFF PASS: slice (layout of R022, extraction of R035) and top (layout of R034, extraction of the release run R036); cell lists pass (SLVT 15.9% and 11.0%; top 292,324 instances and 177 masters, none outside the list)"
R036,2026-12-21,34fd81d (layout of R034),ha_top,release sign-off (cut off),,,,,,,"16 groups pass in the first 18 min (slack, electrical, equiv, crossings among them); DRC bench coverage gatesim mutants routing power ir and lvs were running when the machine was shut down; no verdict"
R037,2026-12-21,b297ccf (slice inputs of c3b0dd7),ha_slice,GDS and release sign-off,0.0261,,0.0101,0,0,9259,rebuilt from an empty build folder on 10 threads: identical to R022 (12555 router violations to 0 in 7 passes; 253659 um; 375796 vias); release run SIGNOFF PASS (29 passed) in 20 min on 3 threads
R038,2026-12-21,f915e8d,ha_top,GDS and release sign-off,-0.0024,-0.0038,0.0045,0,0,152882,slices chain-output port buffers at their south pins; global route +66.0/+20.0 ps; route 0 after 8 passes in 41 min on 13 threads; release run FAIL on setup func SS -2.4 ps (3 endpoints) and one slew pin (334 ps); DRC (first at the freeze outline) LVS gatesim mutants 30/30 and 20/20 pass
R039,2026-12-21,a0eb480 (layout of f915e8d),ha_top,ECO and release sign-off,0.0115,0,0.0042,0,0,152882,ECO on the routed top: 8 cells resized and one net split for slew; 25 nets routed again (265 to 0 violations in 6 passes); release run SIGNOFF PASS (30 passed) in 46 min on 15 threads; worst slew 317.9 ps
B011,2026-12-21,a0eb480,both,hand-off views,,,,,,,"HANDOFF PASS from an empty build folder after the release runs: slice (layout and extraction of R037) and top (layout and extraction of R039); 15 loads pass; cell lists pass (SLVT 15.9% and 11.0%; top 292548 instances of 176 masters, none outside the list)"
B012,2026-12-21,25b6bb1,both,CI time,,,,,,,top function run critical path: one bench function of 14 MB took 531 s to compile in each of three builds; each run in a process of its own: bench build 557 s to 98 s; coverage 548/548 and 220/220 and mutants 30/30 and 20/20 unchanged; CI at 15 threads computed 554 s (925 s measured at the previous landing)
R040,2026-12-21,working tree before c8a8bb0,ha_top_eco1,ECO edit and repair and sign-off,0.0096,0,0.0050,0,0,152882,outside-mask ECO on the released top: 77 cells (no repeaters) and 143 nets routed (1767 to 0 in 5 passes); a clock trunk rerouted by the router cost 7.7 ps of setup; repair at zero margin added 15 buffers on the request wires; sign-off FAIL on slew (2 pins at 399 ps) and the placeholder goal of nets_rerouted (318); frozen equiv rtl gatesim 24/24 bench coverage mutants drc lvs ir pass; address leaves taken from scan hold buffers
R041,2026-12-22,c8a8bb0 (goals of this landing),ha_top_eco1,ECO edit and repair and release sign-off,0.0104,0,0.0040,0,0,152882,109 cells with 4 repeaters on each request wire; 175 nets routed (1066 to 0 in 6 passes in 31 min); repair found nothing; release run SIGNOFF PASS (31 passed) with frozen pins pin_order outline placement and goals (109 added; 0 removed resized moved; 294 nets rerouted); new path +309.2 ps at SS; flat timing and own checks pass
B013,2026-12-22,c8a8bb0,both,hand-off views with release 1.1,,,,,,,views of release 1.1's top in build/handoff/ha_top_eco1 (292650 instances of 176 masters; SLVT 10.9%); 23 loads pass with the release 1.0 views; the load log now gives the worst setup over every group (ha_top func slow +11.5 ps; release 1.1 +10.4 ps)
R042,2026-12-22,fe2bb3c,both,make signoff from a clean checkout (14 threads),0.0105,0,-0.0011,0,0,152882,slice identical to R037 (SIGNOFF PASS 28; +26.1/+10.1 ps; 15.43 mW); top repair after global route took another path at 14 threads (7 setup buffers against 8; router 13472 to 0 in 7 passes in 27 min); top SIGNOFF FAIL on hold shift FF -1.1 ps at scan_in[0] to u_slice0 (1 endpoint); flat timing and own checks pass; stopped in make eco after 195 s
R043,2026-12-22,6a35887,ha_top,GDS and sign-off (rebuilt from global route at pinned thread counts),0.0115,0,0.0042,0,0,152882,build folder of R042 with global route and detailed route on 13 threads and the ECO stage on 12: repair and router passes and ECO log repeat R038 and R039 line for line; final netlist identical to R039 and GDS identical but for its dates; SIGNOFF PASS (29 passed; lock N/A outside the project folder) with R039 figures
R044,2026-12-22,5b646e1,both,make signoff from a clean checkout (pinned thread counts),0.0105,0,-0.0011,0,0,152882,"slice identical to R037 (SIGNOFF PASS); top at pinned 13 threads repeated R042, not R039 (7 setup buffers; router from 13472); top SIGNOFF FAIL hold shift FF -1.1 ps at scan_in[0] to u_slice0; ECO top SIGNOFF FAIL hold shift FF -0.8 ps on the same endpoint (setup +9.7 ps); own checks pass; thread count is not the cause"
R045,2026-12-22,63eec5a,both,make signoff from a clean checkout (shift pass in the top ECO stage),0.0106,0,0.0040,0,0,152882,"15 of 15 steps pass in 4 h 39 min; slice identical to R037 (SIGNOFF PASS); top repeats R044 to the ECO stage (7 setup buffers; router from 13472), then the shift pass buffers scan_in[0] to u_slice0 (1 hold buffer, 2 nets routed, 0 violations); top SIGNOFF PASS 29 (setup SS +10.6 ps, hold FF +4.0 ps both modes); ECO top SIGNOFF PASS 30 with frozen and goals (109 cells, 282 nets; setup SS +10.1, hold FF +3.4 ps); every own check passes"
B014,2026-12-22,63eec5a,both,hand-off views of run R045,,,,,,,"HANDOFF PASS in 10 min from the databases and extractions of the one make signoff of R045: slice 67333 instances (SLVT 15.9%), top 292531 instances of 176 masters (SLVT 11.0%), release 1.1 top 292633 (SLVT 11.0%); no instance outside the list; 23 loads pass (top worst setup at slow 10.6 ps and hold at fast 4.0 ps; release 1.1 10.1 and 3.4 ps)"
R046,2026-12-23,b631d45,ha_top,global route and route (attribution of hold buffers),0.0660,0,0.0200,0,,,"release 1.1's flow from an empty build: 6571 hold buffers after the tree and 349 at global route (8 setup buffers, not 7); classes at FF: scan chain hops 4217, top registers into slices 1808, ports 773, others 122; chain hops met by 17.2 ps at the median before repair; slices' registers 80 ps before to 150 ps after the north band at SS; routed only to measure hold estimate against extraction (p99 15.9 ps, scan inputs 9.7 ps, endpoints left at the margin 14.1 ps)"
R047,2026-12-23,ae214cd,ha_top,global route (slice clock spine trial at 20 ps hold margin),0.0647,0,0.0200,0,,,"builder's slice tree replaced after the tree by a spine along the channels; four builds: multiplexer cloned, core clock skipped (CTS-0105), overflow from the root's non-default rule on the leaf nets, then overflow 0; slices' registers within 40 ps of every north-band unit at SS and FF; hold buffers 5400 after the tree and 470 at global route (6571 and 349 before)"
R048,2026-12-23,8a1d013,ha_top,ECO stage (spine of R047 with 10 ps hold margin; stopped),0.0243,0,-0.0137,0,117,4592,"hold buffers 1432 after the tree and 430 at global route (1862 in all), 31604 own instances, own cell area 4592.2 um2 against 4956.7; route clean; ECO read setup SS +24.3 ps and hold FF -13.7 ps on its extraction, repaired hold to +5.0 ps with 4 buffers; its route stopped on DRT-1231, the retry passed the pin and held at 117 violations beside u_slice4's north edge after 64 passes; no sign-off"
R049,2026-12-23,8a1d013,ha_top,global route (spine rooted beside the multiplexer),0.0653,0,0.0100,0,,4576,"register tree 60 ps earlier at SS; 3 buffers at the spine's root and one before each lower slice's pin; slice pins within 16 ps of each other at SS and FF; hold buffers 1230 after the tree and 446 at global route (1676: chain hops 777, ports 620, into slices 237); 31384 own instances"
R050,2026-12-24,a4d6253,ha_top,clock tree (delay at the register domain's test input; trial),,,,,,,"27 BUFx6f before the register multiplexer's clk_scan input put the register domain at 697.4 ps against 696.8 ps for the crossing's core registers at SS; capture hold between the domains on the tree's estimates: SS -67.4 / +109.4 ps, FF -137.3 / +123.6 ps (register to core / core to register); the two trees share only the port, so no delay meets both at FF; replaced by the tap of run R051"
R051,2026-12-24,9755653,ha_top,sign-off (capture timed; register-port fix; outside-mask compare in the RTL),0.0181,0,0.0006,0,0,4714.5,"register multiplexer's test input on the core tree's clknet_2_0_1 with 3 buffers, register domain 31 ps after the crossing's core registers at SS; hold buffers 1431 after the tree, 635 at global route, 2111 in the final top; 32544 own instances; route 0 violations in 8 passes; ECO func pass 99 nets, shift pass no change, capture pass (fast corner alone) 1 path from -19.9 ps, 5 nets; sign-off hold FF +0.6 ps in every mode (goal +4.0 ps missed); flat timing pass in 3 modes at 2 corners"
R052,2026-12-24,853840a,ha_top,sign-off (reg_ack from a register; acknowledged mark kept through the register reset),0.0199,0,0.0031,0,0,4614.9,"RTL at eeeacdc (review rows K1, K2, K5); register multiplexer's test input on clknet_2_0_1 with 4 buffers, register domain 32 ps after the crossing's core registers at SS; hold buffers 1290 after the tree, 496 at global route, 1808 in the final top (bound 2000 met); 32027 own instances (bound 32000); route 0 violations after 4 passes; ECO func pass 39 nets, shift pass no change, capture pass 2 paths from -22.9 ps, 7 nets; SIGNOFF OPEN with 28 checks (29 at 4c64390 with the figures recorded), hold FF +3.1 ps (goal +4.0 ps), power 135.59 mW (goal 135.45); flat timing, scan shift, four-state and make handoff pass"
