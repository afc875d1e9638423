run,date,rtl,stage,cells,utilisation_pct,slvt_pct,wns_clk_ps,tns_clk_ps,wns_hclk_ps,hold_ps,overflow_edges,drc,cell_area_um2,note
1,2026-12-20,first landing,place,96400,52.28,0.00,-74.2,-995.6,345.4,,,,14790.9,RVT and LVT; repair_design only
2,2026-12-20,first landing,place,96558,52.13,4.00,-96.0,-4103.7,341.7,,,,14679.2,SLVT added to synthesis; repair_design only
3,2026-12-20,first landing,place,96731,52.34,7.03,21.9,0.0,325.8,,,,14837.2,repair_timing -setup after repair_design
4,2026-12-20,second landing,place,95495,52.10,2.81,-3.2,-8.5,334.5,,,,14652.6,new RTL; clock-gate fence clipped 2 um short of u_mbb_r
4,2026-12-20,second landing,cts,102433,53.02,4.43,-45.1,-71.8,73.9,5.0,,,15343.5,every clock gate fenced at the clk pin; worst path axi_rvalid to u_port_r.u_icg_pin
5,2026-12-20,third landing,place,96652,52.53,4.35,21.0,0.0,336.1,,,,14976.2,unit clock gates alone fenced
5,2026-12-20,third landing,cts,106826,53.83,4.48,21.1,0.0,79.0,5.4,,,15945.1,unit clock gates alone fenced; CTS with SRAM clocks on register leaves; func and shift hold repair (5428 shift hold buffers)
6,2026-12-20,fourth landing,route,110699,54.15,4.49,11.1,0.0,69.7,6.7,3,0,16185.4,first GDS; sign-off timing: setup met at SS (clk +23.9 ps; hclk +117.2 ps); 75 SE pins over slew; 12 ports unbuffered; shift-mode reset and AHB port constraints wrong
7,2026-12-20,fifth landing,place,97537,52.49,2.25,-1138.0,-197086.0,302.9,,,,14945.7,timing-driven placement strung 60 buffers on a loop-filter control; stopped at placement
7A,2026-12-20,fifth landing,place,96940,52.52,4.73,8.4,0.0,294.0,,,,14966.3,placer's buffers removed after global placement (adopted)
7B,2026-12-20,fifth landing,place,96197,52.56,4.14,-30.0,-182.5,299.4,,,,14999.3,plain global placement
8,2026-12-20,fifth landing,route,109846,54.10,4.76,15.3,0.0,140.4,15.0,2,0,16146.6,GDS; placer's buffers removed; LVT clock tree; port buffers; 15 ps route hold margin (5031 hold buffers); first global route 0 overflow and 2 edges after repair
9,2026-12-20,fifth landing,place,97041,52.54,5.63,-70.9,-731.1,293.2,,,,14980.5,north macros flipped top to bottom (MX; R180); legalizing after repair lost 91 ps
9,2026-12-20,fifth landing,route,107362,53.80,4.19,18.8,0.0,107.7,15.0,,0,15923.1,clock leaves of 12 sinks within 20 um; SRAM leaf drivers sized to BUFx12f; CTS +29.0 ps
10,2026-12-20,fifth landing,place,97083,52.54,4.59,34.9,0.0,306.4,,,,14983.2,setup repair again after legalizing
10,2026-12-20,fifth landing,route,108856,54.04,5.62,22.9,0.0,101.7,15.0,,0,16100.6,GDS; CTS +26.1 ps; worst register clock pin slew 47.3 ps at SS (placed wires)
10,2026-12-20,fifth landing,signoff-layout,108856,54.04,,,,,,,86,16100.6,sign-off: placement grid macros lvs routing PASS; drc fails M4.S.2 (86 markers) where the SRAM abstracts' own power stripes end 24 nm from their pins
10,2026-12-20,fifth landing,signoff-drc,108856,54.04,,,,,,,0,16100.6,sign-off drc PASS once the SRAM cells are streamed empty
11,2026-12-20,sixth landing,route,115563,54.87,3.41,26.2,0.0,102.0,15.0,,0,16720.2,SRAM clocks hung on sparse ungated leaves (up to 633 ps late); 12694 shift hold buffers; scan_en tree slew repair at route
12,2026-12-20,sixth landing,route,106403,53.74,5.76,37.5,0.0,83.1,15.0,,0,15877.1,SRAM clock pins left as sinks of the clk tree (351-380 ps at SS); 4082 hold buffers at the tree; GDS and views
12,2026-12-20,sixth landing,signoff,106403,53.74,5.76,54.1,0.0,,3.8,,0,15877.1,"sign-off (timing, layout, decks, logic): 17 pass; setup SS +54.1 ps, hold FF +3.8 ps, clock slew 26.2 ps at TT, skew 35.8 ps; structure and crossings not yet listed"
13,2026-12-20,seventh landing,route,107977,53.91,5.10,13.9,0.0,74.5,15.0,,0,16006.3,place +15.1 ps (96613 cells; 52.52%); CTS +26.6 ps; 9169 hold buffers; GDS and views
13,2026-12-20,seventh landing,signoff,107977,53.91,,,,,-3.4,,,16006.3,sign-off: hold FF -3.4 ps at u_ls_yi wd_in[46] (4 endpoints); 3 hold buffer outputs over slew (0.409 ns); crossing u_seq.soft_ack_q unlisted
14,2026-12-20,seventh landing,route,112666,54.38,4.90,14.1,0.0,74.5,7.8,1,0,16359.5,route hold margin 20 ps and a slew repair after it (13839 hold buffers in all)
14,2026-12-20,seventh landing,signoff,112666,54.38,,,,,,,0,16359.5,"sign-off: size, structure, placement, grid, crossings, macros, equiv, electrical, parasitics, slack (42/42), corners, lvs, routing, rtl, drc PASS; clock and SDC audits unfinished: the run was killed for memory while a second sign-off ran"
14,2026-12-20,seventh landing,signoff,112666,54.38,4.90,28.8,0.0,,2.4,0,0,16359.5,"whole sign-off: SIGNOFF PASS, 28 checks; setup SS +28.8 ps, hold FF +2.4 ps, IR 1.31%, clock slew 24.2 ps at TT; own checks pass but utilisation (54.4%)"
15,2026-12-20,eighth landing,route,106483,51.73,7.67,28.7,0.0,173.4,5.1,0,0,15951.6,"fixed outline (die 448.416 x 179.28 um); SRAM-only 20 ps hold margin at global route; ECO on extracted wires; 8,302 hold buffers"
15,2026-12-20,eighth landing,signoff,106483,51.73,,39.6,0.0,,5.1,,,15951.6,"sign-off --only slack,electrical,placement: pass; hold FF +5.1 ps equals the flow's extracted figure; run stopped in the clock audit"
16,2026-12-20,eighth landing,route,103434,51.34,6.54,21.6,0.0,168.2,6.0,0,0,15652.3,"chains stitched again by clock leaf: 5,255 hold buffers; FAILED: the restitch moved two shared scan_out buffers, unknown pixel beats from cycle 342 in the four-state workload run"
17,2026-12-20,eighth landing,cts,,,,,,,,,,,"restitch stops at shared buffers and inverters; four-state workload run passes on the tree-stage netlist; the restitch read run 16's chain list (placement's was overwritten); figures not kept"
18,2026-12-20,eighth landing,route,,,,,,,,,,,"placement keeps its own chain list; make restitch-bad showed the restitch check missing a moved shared buffer, so the check was widened; figures not kept"
19,2026-12-20,eighth landing,route,103407,51.32,5.78,10.6,0.0,160.7,7.1,0,0,15630.9,"closing candidate: 5,085 hold buffers (run 14: 13,853); own checks: utilisation 51.3%, SLVT 5.78%, chains 0.08% apart and flush, no unknown control output"
19,2026-12-20,eighth landing,signoff,103407,51.32,5.78,15.5,0.0,,7.1,0,0,15630.9,"whole sign-off: SIGNOFF PASS, 29 checks; setup SS +15.5 ps, hold FF +7.1 ps, IR 1.41%, clock slew 26.0 ps at TT; own checks all pass; the four exit criteria hold"
20,2026-12-20,eighth landing,signoff,103407,51.32,5.78,15.5,0.0,,7.1,0,0,15630.9,"clean rebuild of run 19 from a fresh clone (make signoff SIGNOFF_ARGS=--release): DEF and netlist identical to run 19; release sign-off SIGNOFF PASS, 30 checks, record compared"
21,2026-12-21,ECO on run 19,eco,,,,-124.6,,,7.1,,,,"first netlist change (97 gates, 1 flop, 67 removed); cells at the centre of all they meet; the OR4 ahead of u_port_ent.ready_q far from it"
22,2026-12-21,ECO on run 19,eco,,,,10.6,0.0,,7.1,0,,,"SLVT copies, loads weigh four times; sign-off crossings: 260 unlisted hclk to clk crossings from a stop on an almost constant net"
23,2026-12-21,ECO on run 19,eco,,,,,,,,,,,"stop needs 64 ones and zeros (116 gates): crossings and frozen pass; u_ingress.state[2] missing from the changed points"
24,2026-12-21,ECO on run 19,eco,,,,-52.3,,,7.1,,,,"care values for state[2], clock-domain rule for stops (142 gates)"
25,2026-12-21,ECO on run 19,eco,103519,,,9.2,0.0,,7.1,0,0,,"new gates at the centre of their loads; sign-off equiv: 6 ingress registers differ from the resynthesised netlist"
26,2026-12-21,ECO on run 19,eco,,,,,,,,,3363,,"cones of the six copied whole (432 gates): detailed routing left 3,363 violations, extraction stopped; dropped"
27,2026-12-21,ECO on run 19,eco,103603,51.3,5.98,8.5,0.0,,7.1,0,0,,"sparse and dense patterns, state[0] copied whole (203 gates, 61 removed): equiv passes; own latency check finds the frame_load fault of release 1.0"
28,2026-12-21,ECO on run 19,eco,104159,51.41,6.26,6.8,0.0,156.8,7.1,0,0,15703.9,"release 1.1 layout: four mends, 441 gates and 1 flop added, 86 removed, no start cell moved; -245.3 ps before repair, 367 setup buffers"
28,2026-12-21,ECO on run 19,signoff,104159,51.41,6.26,12.3,0.0,,7.1,0,0,15703.9,"whole sign-off of release 1.1: SIGNOFF PASS, 31 checks; 838 cells added, 86 removed, 0 moved, 1,837 nets rerouted; IR 1.41%; own checks all pass"
29,2026-12-21,ECO on run 19,signoff,104159,51.41,6.26,12.3,0.0,,7.1,0,0,15703.9,"clean rebuild of runs 19 and 28 from a fresh clone of 90b4cab: DEF and netlists identical; release sign-offs SIGNOFF PASS, 30 checks (recon) and 32 checks (recon_eco1), records compared"
30,2026-12-21,release 1.2 on run 28,signoff,104159,51.41,6.26,-64.0,-913.9,,7.1,,,15703.9,"run 28 timed with release 1.2's constraints (SRAMs derated 45%), sign-off slack alone: 32 of 43,218 endpoints miss at SS, every one a u_itx.low_b flop read from u_cb0 or u_cb1; TT and FF pass; writes into the buffers +176.6 and +186.6 ps"
31,2026-12-21,release 1.2,place,99135,50.76,6.50,20.4,0.0,336.5,1.2,,,15193.6,"u_cb0/u_cb1 22 um east, regions holding the flops of u_ingress and of u_itx with u_dq; the placer kept other cells out of the regions and u_itx's gates stood east of them; u_cb0 read +33.7 ps at placement (ideal clocks) against -39.3 ps on run 19's placement"
32,2026-12-21,release 1.2,place,96263,,,23.6,0.0,353.9,1.4,,,,"regions hold their units whole (gates by neighbours' units); coefficient path in one cluster at x 98 to 198 um; reads +29.2 and +33.7 ps at placement, writes +293.3 and +319.3 ps"
33,2026-12-21,release 1.2,cts,,,,,,,,,,,"buffers' clock pins hung straight on a net up the tree: 166 ps of slew at u_cb0's pin; dropped at the tree"
34,2026-12-21,release 1.2,route,103294,51.37,5.33,24.3,0.0,196.0,5.2,7,0,15666.5,"own clock buffers for u_cb0 and u_cb1 (advance about 90 ps), 1,000 spare cells; a second build gave the same DEF; sign-off slack +32.3 ps SS, hold +5.2 ps FF; clocks failed: pix_ready_q 53.7 ps after the port flops' mean at SS"
35,2026-12-21,release 1.2,route,103407,51.36,4.18,34.1,0.0,184.8,6.4,,0,15656.9,"own clock buffers also for late port flops (pix_ready_q, u_port_ent.ready_q); 3,630 hold buffers; whole sign-off 30 checks passed, setup +44.2 ps SS, hold +6.3 ps FF; sdc failed: the early -cell_check derate of 0.55 helps hold"
36,2026-12-21,release 1.2,route,105402,51.63,4.72,15.9,0.0,146.0,6.8,10,0,15866.5,"release 1.2 layout: SRAM setup checks derated 1.45, hold checks not; 6,061 hold buffers (3,783 at SRAM inputs); own checks all pass: utilisation 51.6%, SLVT 4.72%, chains 1263-1264, idle 3.97%, latencies 2 and 3, bus plan 20 held buses as planned"
36,2026-12-21,release 1.2,signoff,105402,51.63,4.72,27.5,0.0,,6.8,10,0,15866.5,"whole sign-off of release 1.2: SIGNOFF PASS, 31 checks; setup +27.5 ps SS and hold +6.8 ps FF with the SRAMs derated 45%; worst coefficient read +28.4 ps; IR 1.44%; power 154.0 mW; port skew 37.0 ps; frozen ports, pins, pin order, outline unchanged"
37,2026-12-21,release 1.2,signoff,105402,51.63,4.72,27.5,0.0,,6.8,10,0,15866.5,"clean rebuild of run 36 from a fresh clone of 991b1ad: DEF and final netlist identical, GDS identical apart from its time stamps; own checks all pass; runs/bus_plan_margin.csv written byte for byte; release sign-off SIGNOFF PASS, 32 checks, record compared"
38,2026-12-21,release 1.3,eco,105402,51.63,4.72,15.9,0.0,146.1,6.8,,0,15866.5,"first metal-only ECO trial on run 36: 11 spare cells, no repeater; the busy wire from u_refetch to u_ahb.u_core (230 um) driven by a NAND2x1 had a slew of 519 ps at SS, new-net setup +68.3 ps; sign-off's netlist reader refused a cell and a net of one name"
39,2026-12-21,release 1.3,eco,105402,51.63,4.72,15.9,0.0,146.1,6.8,,0,15866.5,"metal-only ECO on run 36: 13 spare cells (2 BUFx2 repeaters on the busy wire, slew 164 ps), 0 cells added, removed, moved or resized, 31 nets changed; changed nets +117.1 ps setup SS, +39.7 ps hold FF (flow extraction); sign-off --only: equiv, structure, crossings, frozen (6 clock-tree exceptions) and slack pass, setup +27.5 ps SS, hold +6.8 ps FF"
39,2026-12-21,release 1.3,signoff,105402,51.63,4.72,27.5,0.0,,6.8,,0,15866.5,"whole sign-off of release 1.3 (--record, bench of 9ecba72): SIGNOFF PASS, 31 checks; setup +27.5 ps SS and hold +6.8 ps FF with the SRAMs derated 45%; frozen against run 36: base layers, ports, pins, pin order, outline, clock tree 0 changes, 34 nets rerouted; faults 7 of 7; gatesim 24 of 24; IR 1.44%; power 154.0 mW"
40,2026-12-21,release 1.3,release,105402,51.63,4.72,27.5,0.0,,6.8,,0,15866.5,"release run of release 1.3: make signoff SIGNOFF_ARGS=--release as one command from a fresh clone of d72f8c0 with build/ linked to an empty folder, 93 min; DEF and final netlist equal to run 39 byte for byte, GDS apart from its time stamps; own checks all pass; SIGNOFF PASS, 32 checks, record 23 of 23 compared; a first attempt from 77148bb with no lock beside the clone read lock N/A and was stopped"
41,2026-12-21,release 1.4,cts,,,,,,,,,,,"first tree with the SRAM clock gates: stopped by the plan; u_cb0's clock pin had 112.8 ps of slew at SS, since the tree builder put a BUFx12f 46 um from the macro on the gate's net; the gates now drive their macros alone"
42,2026-12-21,release 1.4,cts,,,,,,,,,,,"stopped: u_cb0's pin 50.5 ps (bound 50, now 60 ps at SS for macro pins), then u_ls_yf0's gate legalised 30 um away (70.8 ps), since the 15 um channel between u_ls_yf0 and u_ls_yf1 has no free row; the gates now stand above or below their macros"
43,2026-12-21,release 1.4,cts,,,,,,,,,,,"clock plan by forecast (advance = hold need at FF x 1.35, guard 10 ps): 2,861 hold buffers at the tree"
44,2026-12-21,release 1.4,cts,,,,,,,,,,,"forecast plan with a 25 ps guard: u_ls_cf1 advanced 53 ps at SS lost 20 ps of hold at FF (long wire to the net up its branch); forecasts dropped, each candidate is timed"
45,2026-12-21,release 1.4,cts,,,,,,,,,,,"timed plan without the read paths' hold: most macros hung at the root, about 150 ps before their writers; 8,900 hold buffers at the readers; read hold added to the score"
46,2026-12-21,release 1.4,cts,,,,,,,,,,,"timed plan with four slacks: SRAM hold at the inputs 9 to 78 ps at the tree (u_mbb_f -7.6 ps); 2,615 hold buffers at the tree, 1,975 of them at flop D pins"
47,2026-12-21,release 1.4,route,105459,51.61,6.38,14.4,0.0,208.5,2.8,,0,15851.1,"first full layout: 5,648 hold buffers (634 placement, 2,615 tree, 2,214 global route with 1,792 at SRAM inputs from the extra 20 ps margin, 185 ECO)"
48,2026-12-21,release 1.4,route,104621,51.53,6.25,21.0,0.0,166.3,5.0,,0,15792.8,"placement's 634 hold buffers removed at the tree, no extra SRAM margin at global route: 4,798 hold buffers (669 at SRAM inputs); whole sign-off FAIL: port skew 79.6 ps at SS (355 of 750 port registers over 50 ps of the all-register mean), hold -7.4 ps at FF on axi_rdata into u_port_r, fault patch header; power 110.67 mW"
49,2026-12-21,release 1.4,route,105735,51.71,8.06,54.8,0.0,209.1,5.3,,0,15935.5,"port registers held to the all-register mean (gates of u_port_r, u_port_ent, u_port_ar, u_seq stage and u_egress hung): 5,839 hold buffers; sign-off slack 42 of 42, clocks FAIL (39 over at SS, u_rw_y0.ce_q +113.9 ps, clknet_2_0__f_clk at 165 ps slew with 11 hung loads); a rebuild gave the same DEF"
50,2026-12-21,release 1.4,cts,,,,,,,,,,,"tree builder's skew bound 70 ps (CTS-0911's hint): tree 269 to 372 ps, skew 102.9 ps, 7,395 hold buffers at the tree; stopped, bound back to 40 ps"
51,2026-12-21,release 1.4,route,106362,51.72,6.51,18.5,0.0,214.5,6.2,,0,15941.4,"slew at a hung buffer's input held to 50 ps: port skew 4 over at SS (own measure), but the SRAM plan kept most macros on their leaves and 6,494 hold buffers (2,259 at SRAM inputs)"
52,2026-12-21,release 1.4,route,,,,,,,,,,,"port step moved ahead of the SRAM plan but read the arrivals before estimating the placed wires (mean 173.0 ps): its hangs made port flops later; 6,668 hold buffers at the tree; discarded"
53,2026-12-21,release 1.4,route,105796,51.66,5.96,27.3,0.0,209.0,5.9,,0,15890.8,"port step timed on placed wires ahead of the SRAM plan, slew at hung buffers' inputs 60 ps: about 6,000 hold buffers; flow reading of port skew at SS: 4 registers over 50 ps, three of them chain heads (u_rw_y0.ce_q, u_ls_cf2.ce_q, u_itx.transpose2[144]) and u_clkrst.u_core_rst_stage2, which its hang made later"
54,2026-12-21,release 1.4,route,106058,51.66,4.15,10.4,0.0,225.3,6.1,,0,15894.9,"each chain's first and last clk flops taken near the mean (flow/scan_restitch.tcl), a hang kept only where it comes nearer the mean: flow reading of port skew at SS, 1 register over 50 ps, u_clkrst.u_core_rst_stage2 +72.7 ps, which the 60 ps bound at the hung buffer's input left on its leaf (the tree's upper nets run at 45 to 75 ps)"
55,2026-12-21,release 1.4,route,105020,51.60,6.48,37.2,0.0,200.1,5.2,,0,15850.4,"the bound at a hung buffer's input 80 ps at SS: flow reading of port skew within 50 ps at SS, TT and FF (largest +37.7 ps at SS); 5,227 hold buffers (3,390 at the tree, 1,837 at global route and ECO)"
55,2026-12-21,release 1.4,signoff,105020,51.60,6.48,30.3,0.0,,4.9,,0,15850.4,"whole sign-off of release 1.4 (--record, flow and layout of 9f2c015): SIGNOFF PASS, 31 checks; setup +30.3 ps SS and hold +4.9 ps FF with the SRAMs derated 45% and their hold checks 72.5 ps; port skew 45.3 ps; power 110.8 mW (macros 9.0 mW Liberty, 68.0 mW allowance); IR 0.99%; faults 8 of 8; gatesim 24 of 24; frozen ports, pins, pin order, outline 0 changes; own checks all pass: idle 3.69%, 5,227 hold buffers, bus plan 20 held buses as planned"
56,2026-12-21,release 1.4,release,105020,51.60,6.48,30.3,0.0,,4.9,,0,15850.4,"release run of release 1.4: make signoff SIGNOFF_ARGS=--release as one command from a fresh clone of 1b8ec5d with build/ linked to an empty folder, 56 min; DEF and final netlist equal to run 55 byte for byte, GDS apart from its time stamps; own checks all pass; SIGNOFF PASS, 32 checks, record 23 of 23 compared; a CI dry run of the same commit passed 21 of 21 steps in 12 min 26 s; run 36 rebuilt byte for byte after the shared-script changes"
57,2026-12-22,release 1.5 trial,route,105404,51.73,12.22,6.5,0.0,375.2,4.3,,0,15949.3,"trial at clk 900 ps: release 1.4's netlist and flow with only the period, the crossing bounds and a scan-input exception changed (make fast-trial FAST_TRIAL_STAGE=gds); tree stage +0.5 ps at SS; sign-off slack: setup +28.5 ps SS, hold missed at 21/40/48 endpoints at SS/TT/FF from axi_rdata (-10.8 ps SS); constrained failed on scan_in into hclk SI (a false path gives no bound); clocks: port skew 53.3 ps against 45 ps (5% of the period), slew 61.7 ps at TT; 4,986 hold buffers (census stopped: 6 tree-stage buffers taken out by a later repair)"
58,2026-12-22,release 1.5,route,103187,51.46,6.84,20.0,0.0,446.6,5.4,,0,15734.2,"netlist synthesised for 900 ps at effort high (86,736 cells); input data groups of u_port_r and u_port_ent hung 25 ps before the mean (moved 30.1 and 20.9 ps); sign-off slack met, +25.2 ps setup SS, +5.4 ps hold FF; 4,176 hold buffers (flop D 1,688: 1,203 on input paths, 354 from u_port_r's inputs into its FIFO entries); its clocks check read an SDC changed during the run and stopped"
59,2026-12-22,release 1.5,route,103925,51.49,8.21,13.2,0.0,494.3,6.0,,0,15762.0,"trial: run 58 with ingress_region and itx_region taken off for the tree (Known weaknesses, item 37): mean arrival of every register 318.8 ps at SS against 321.0 ps, 5,071 hold buffers; not taken"
60,2026-12-22,release 1.5,route,105590,51.68,8.01,22.2,0.0,451.0,5.0,,0,15907.1,"scan inputs into hclk chain heads timed on hclk; the new placement left u_port_r's inputs 40 ps late and the early step moved them 70 ps: 6,751 hold buffers, 1,830 of them from u_port_r's inputs into its FIFO entries"
61,2026-12-22,release 1.5,route,106551,51.80,8.43,16.1,0.0,451.8,5.5,,0,15998.4,"each unit's entry gates hung to follow its input gate: the nets up their branches gave -18.5 ps or nothing against the -65.1 ps asked; not kept"
62,2026-12-22,release 1.5,route,105743,51.66,7.57,6.6,0.0,335.0,5.1,,0,15896.3,"no early step; gated port groups hung from 25 ps late; SDC read again on the wires at global route and ECO (review V1): sign-off slack met (+14.0 ps setup SS, +5.4 ps hold FF); 6,608 hold buffers: the clock plan left u_rw_c0, u_rw_y0 and u_rw_y1 on their leaves (54.6 ps short of input hold), since every net up their branches ran over 80 ps of slew at a hung buffer's input"
63,2026-12-22,release 1.5,route,106165,51.77,8.89,17.3,0.0,401.1,5.7,,0,,"bound at a hung buffer's input 110 ps: the plan moved every macro, but u_port_r's input gate was hung 43 ps early alone: 7,135 hold buffers (1,355 on axi_rdata inputs, 1,035 into the FIFO entries); cell area not kept"
64,2026-12-22,release 1.5,route,103820,51.48,9.17,9.9,0.0,361.5,3.1,,0,15752.6,"the receiving ports' units moved as one: input gate hung 25 ps before the mean and both entry gates put on its new clock net (u_port_r 365.1 to 309.3 ps, u_port_ent 360.5 to 334.7 ps at SS against a mean of 325.0 ps); 4,797 hold buffers; sign-off slack: hold -0.5 ps at FF at u_port_ent.entry0_q[110] into u_ingress.mb[566]"
65,2026-12-22,release 1.5,route,103941,51.49,9.16,9.9,0.0,361.5,6.2,,0,15762.4,"run 64's database to global route, the ECO keeping 6 ps of hold (4,918 hold buffers)"
66,2026-12-22,release 1.5,route,104060,51.50,9.19,14.5,0.0,361.5,6.2,,0,15772.7,"run 64's database to the finish; the ECO hangs each port register more than 30 ps late on its extracted wires before its repairs (flow/eco_port_skew.tcl): five hung; 4,977 hold buffers (SRAM inputs 2,075, flop D 2,224, SI 626, ports 5, other 47); the release layout"
66,2026-12-22,release 1.5,signoff,104060,51.50,9.19,15.6,0.0,,1.7,,0,15772.7,"whole sign-off of release 1.5 (--record, flow and layout of 0300fd3, views of b0083fd): SIGNOFF PASS, 31 checks; setup +15.6 ps SS at 0.9 ns and hold +1.7 ps FF with the SRAMs derated 45% and their hold checks 72.5 ps; port skew 30.5 ps (limit 45); power 115.3 mW at 1.11 GHz (macros 9.7 mW Liberty, 68.0 mW allowance); IR 1.22%; faults 8 of 8; gatesim 24 of 24; frozen ports, pins, pin order, outline 0 changes; own checks all pass: idle 4.36%, 4,977 hold buffers, bus plan 20 held buses as planned"
67,2026-12-22,release 1.5,release,104060,51.50,9.19,15.6,0.0,,1.7,,0,15772.7,"release run of release 1.5: make signoff SIGNOFF_ARGS=--release as one command from a fresh clone of df64945 with build/ linked to an empty folder, 60 min; DEF and final netlist equal to run 66 byte for byte, GDS apart from its time stamps; own checks all pass; SIGNOFF PASS, 32 checks, record 23 of 23 compared; a CI dry run of the same commit passed 25 of 25 steps in 13 min 54 s; runs 55 and 36 rebuilt byte for byte after the shared-script changes"
68,2026-12-22,release 1.6,route,103566,64.95,10.63,7.2,0.0,335.8,5.2,0,,15815.0,"trial of release 1.6 at global route (make compact-trial): release 1.5's netlist and flow on a die 356.40 x 179.28 um, release 1.2's macro plan as it fits, pins moved with the east and north edges; overflow of the first routes 27,372 tracks on 7,032 edges, 0 at the end; wire 1,245,621 um at global route against run 66's 1,627,867 um; the func SDC's scan input walk now passes inverters (scan_in[3] had been timed on clk into an hclk flop, -716 ps)"
68,2026-12-22,release 1.6,gds,104292,65.04,10.56,11.1,0.0,365.1,6.9,0,0,15868.5,"the trial taken on to GDS (COMPACT_TRIAL_STAGE=gds) for sign-off's power and IR checks alone: 114.3 mW, IR 1.32% at M7 10.8 um (264 feed points a net); setup classes all met (worst u_itx +11.1 ps, flow's extraction); 7,143 hold buffers (SRAM inputs 3,783: the clock plan left nine macros 1.0 to 39.7 ps short of input hold)"
69,2026-12-22,release 1.6,gds,103296,64.94,11.70,32.5,0.0,243.1,6.0,0,0,15809.1,"plan compact (flow/macros_compact.tcl, the trial's macro places), M7 straps at 5.4 um (520 feed points for VDD); 6,116 hold buffers, 4,035 at SRAM inputs: u_ls_cf0 to u_ls_cf3 and u_mbb_f stayed 13 to 66 ps short of input hold, the early nets' wire taking a hung buffer's input to 116 to 241 ps of slew at SS"
70,2026-12-22,release 1.6,gds,100872,64.42,7.41,14.3,0.0,449.0,6.9,0,0,15484.9,"the clock plan may feed a macro's own buffer through a relay (BUFx12f) at an early net's driver: 3,712 hold buffers (SRAM inputs 1,478); u_ls_cf2, u_ls_cf3 and u_mbb_f still 22 to 34 ps short, the relay's wire giving 162 ps of slew at u_ls_cf3's buffer"
71,2026-12-22,release 1.6,gds,100129,64.36,7.01,13.1,0.0,486.8,7.7,0,0,15449.9,"relays every 90 um at most from the early net's driver to the macro's buffer: 2,999 hold buffers (SRAM inputs 926, flop D 1,508, SI 541, other 24); the release layout"
72,2026-12-22,release 1.6,gds,101324,64.60,10.82,5.5,0.0,35.3,6.1,0,0,15598.2,"run 71's flow with M7 back at 10.8 um (PDN_M7_PITCH=10.8, build/recon_compact_m7): 3,605 hold buffers; setup +5.5 ps (flow's extraction) against run 71's +13.1 ps; sign-off's IR below"
73,2026-12-22,release 1.6,route,103989,64.90,8.15,11.3,0.0,209.1,5.6,0,,15782.3,"the gates' fence east of the clk pin up to u_mbb_r (review W6) and every load of a net that a macro hangs from held within 110 ps (review W1): the plan took fewer relays and left u_ls_cf3, u_ls_yf3 and u_mbb_f 52 to 54 ps short of input hold; 6,876 hold buffers; the ECO's incremental routing left 1,493 shorts and its extraction stopped (RCX-0577): no routed layout"
74,2026-12-22,release 1.6,route,101473,64.69,9.79,19.4,0.0,315.7,0.3,0,,15655.5,"run 73 with the relay chains from one net sharing one trunk relay at its driver: 4,451 hold buffers; the ECO's routing failed as run 73's (RCX-0577): the fence east of the pin is dropped"
75,2026-12-22,release 1.6,gds,100928,64.50,8.45,22.5,0.0,78.1,6.2,0,0,15535.7,"run 71's fence with the trunk relays and every load of the hang net held within 110 ps (review W1): 3,687 hold buffers (SRAM inputs 1,754, flop D 1,421, SI 486, other 26); setup +22.5 ps (flow's extraction); u_ls_cf1 to u_ls_cf3 and u_mbb_f 17 to 27 ps short of input hold after the plan"
71,2026-12-22,release 1.6,signoff,100129,64.36,7.01,15.5,0.0,,7.5,0,0,15449.9,"whole sign-off of run 71 (--record, flow of ebe9cb0): SIGNOFF PASS, 31 checks; setup +15.5 ps SS, hold +7.5 ps FF, power 113.7 mW, IR 1.32%; its record rows were replaced by run 75's"
75,2026-12-22,release 1.6,signoff,100928,64.50,8.45,30.8,0.0,,5.7,0,0,15535.7,"whole sign-off of release 1.6 (--record, flow of 5ca06a7, views and rows of f69afea): SIGNOFF PASS, 31 checks; setup +30.8 ps SS at 0.9 ns (u_cb1 read into u_itx), shift +78.1 ps, hold +5.7 ps FF; port skew 23.6 ps (limit 45); clock slew 45.6 ps TT; power 113.7 mW at 1.11 GHz; IR 1.13%; frozen ports and pin order 0 changes; faults 8 of 8; gatesim 24 of 24; own checks all pass: utilisation 64.5%, idle 4.04% (read with the checks' default constraints; 4.38% with release 1.5's in run 76), 3,687 hold buffers, 20 held buses as planned, pins kept"
76,2026-12-22,release 1.6,release,100928,64.50,8.45,30.8,0.0,,5.7,0,0,15535.7,"release run of release 1.6 from a fresh clone of aba29c3 (make signoff SIGNOFF_ARGS=--release, 2:20:11 elapsed): SIGNOFF PASS, 32 checks, record 22 of 22; DEF and final netlist equal run 75 byte for byte; own checks all pass with release 1.5's constraints: idle 4.38% and 9.17%, 20 held buses as planned, bus plan rows unchanged"
77,2026-12-22,release 1.7 stand-in,eco,105232,69.57,10.02,12.5,0.0,396.6,4.2,0,20,15957.6,"trial 1 of release 1.7's floorplan (plan wide_trial, the plan's section as written) on a stand-in netlist, not the design: release 1.5's netlist with each fakeram_256x128 replaced by fakeram7_256x256 (write bits on both halves, upper read bits ORed in); global route 117,104 over at the first pass, 0 at the end; 20 M1 to M4 spacing markers where stores abut at 0.014 um; flow extraction"
78,2026-12-22,release 1.7 stand-in,eco,110827,70.11,9.51,-18.5,-41.6,354.5,-1.3,0,0,16378.4,"trial 2, plan wide (0.446 um between pinless edges) on the stand-in netlist: 0 overflow, 0 DRC; +13.2 ps at global route, -18.5 ps after the ECO"
79,2026-12-22,release 1.7,groute,112480,70.78,8.52,-133.6,-13441.0,,,0,0,16899.9,"trial 3, plan wide on release 1.7's netlist (16e0447), itx region from 2 um above the stores: the stores' wrappers placed 88 to 124 um from their macros, -229.5 ps at the tree stage; routed with 0 DRC, the ECO's extraction stopped (RCX-0577)"
80,2026-12-22,release 1.7,eco,110118,70.47,7.51,10.2,0.0,335.7,6.5,0,0,16653.8,"trial 4, plan wide, itx region from 20 um above the stores, M7 straps every 10.8 um: 0 overflow, 0 DRC; 112 to 163 of each pair's 1,046 nets leave by the channel mouth, the rest over the stores on M5 and M7; 3,142 hold buffers; sign-off ir alone with the feed points: 1.37% at clock buffers at (92, 127) um"
81,2026-12-22,release 1.7,eco,110446,70.55,9.28,0.7,0.0,451.9,6.1,0,0,16716.3,"trial 4 with M7 straps every 5.4 um: 0 overflow, 0 DRC; sign-off ir alone: 1.14% (656 VDD and 664 VSS feed points); plan wide takes 5.4 um"
82,2026-12-22,release 1.7,signoff,108885,70.59,9.15,9.5,0.0,567.4,6.7,0,0,16749.6,"make wide on the flow of 3329a5d with flow/recon.wide.sdc after flow/recon.fast.sdc: 0 DRC; whole sign-off (--record) stopped by hand in its faults group after 28 checks: 26 PASS, levels N/A, sdc FAIL (the mode SDCs name fakeram_256x128, which sign-off's read of release 1.7's libraries does not hold); own checks: utilisation 70.6%, SLVT 9.15%, 16 chains of 1,347 to 1,348, 19 held buses as planned (rows written from this run's table), 3,086 hold buffers"
83,2026-12-22,release 1.7,signoff,108885,70.59,9.15,16.1,0.0,,6.2,0,0,16749.6,"make wide on the flow of ff374e0 (flow/recon.wide.sdc first, naming the SRAM masters): the same cells, places, LEF, Liberty and pins view as run 82; whole sign-off (--record): SIGNOFF FAIL, 30 passed, frozen failed to read release 1.5's view with its fakeram_256x128 stores; setup +16.1 ps SS func, +249.7 ps shift, hold +6.2 ps FF; power 158.3 mW (wideload 159.3 mW, power group alone); IR 1.10%; port skew 39.1 ps; clock slew 44.2 ps; faults 16 of 16; gatesim 24 of 24; own checks all pass: utilisation 70.6%, idle 12.09% and 14.93%, 3,086 hold buffers, 19 held buses as planned, latencies 2 and 3"
84,2026-12-23,release 1.6 mends,eco,101756,64.64,11.08,15.5,0.0,-217.4,-5.9,0,0,15622.7,"make compact with flow/recon.hresetn.sdc and the crossing bound kept into the reset synchroniser: hresetn's 900 ps input delay against the 900 ps bound failed the synchroniser's recovery by 217.4 ps; the ECO's setup repair left hold -5.9 ps at u_rw_y1"
85,2026-12-23,release 1.6 mends,eco,102089,64.76,10.13,14.7,0.0,403.9,6.2,0,0,15693.3,"make compact with the bound dropped (removal check false into the synchroniser): 0 DRC; own checks pass (utilisation 64.8%, idle 4.72%, bus plan rows rewritten from this run's table); fabric reset check passes at SS and FF; superseded by the STATUS.busy change, not signed off"
86,2026-12-23,release 1.7 mends,eco,111451,70.69,7.80,23.2,0.0,639.9,7.5,0,0,16824.3,"make wide with the line stores 2.97 um up and tapcell's 1 um halo: rows from y 2.16 um; sign-off frozen alone 4 of 4; 980 logic cells placed in the rows under the stores; views comparison failed 2 of 168 Liberty arcs by 1.14 and 0.73 ps"
87,2026-12-23,release 1.7 mends,eco,110788,70.61,8.85,17.0,0.0,498.4,6.3,0,0,16762.9,"soft placement blockage over the rows under the stores (about 200 logic cells left there by the repairs): views comparison 226 of 226; rebuilt in build/recon_wide byte for byte (DEF and final netlist); idle ratio 11.93%; superseded by the STATUS.busy change"
88,2026-12-23,release 1.6 mends,eco,,,,,,,,,,,"make compact with STATUS.busy held after a malformed beat: the ECO inserted 5,464 hold buffers against 272 endpoints, detailed routing ended with 2,981 violations and the extraction stopped (RCX-0577, 940 faults); no layout; cause not traced"
89,2026-12-23,release 1.7 mends,eco,109642,70.49,8.97,14.5,0.0,591.4,6.4,0,0,16669.6,"make wide on the final RTL: 0 DRC, 0 antenna; views comparison 226 of 226; feed points unchanged; whole sign-off (--record, flow of bdce5a2): SIGNOFF FAIL, 29 checks passed; clocks failed port_skew func SS clk 47.2 ps against 45 ps (u_port_ar.valid_q 0.2329 ns against the mean 0.2801 ns); placement open on its tool row; setup +20.3 ps, hold +6.3 ps, 157.68 mW at TT"
90,2026-12-23,release 1.6 mends,eco,107289,65.17,,6.2,,,6.0,,0,,"make compact on the final RTL with ECO_PORT_PER_NET 4 (bdce5a2): 8 port registers hung, u_port_r.data_q left 35 to 39 ps late; own checks: bus plan failed 31 rows (rows of run 75), four-state latency runs failed (res_hold after soft resets; reset bench case below the interface's rst_n rule); superseded by run 91"
91,2026-12-23,release 1.6 mends,eco,107395,65.19,8.65,6.1,0.0,623.4,6.0,2,0,15961.4,"make compact at 670466d (mend 7, ECO_PORT_EARLY_PS 40): 55 early and 8 late port registers hung; overflow is global route's (2 edges), detailed routing 0 DRC; views comparison 226 of 226; rebuilt at ce9d816 with the same figures and views byte for byte"
92,2026-12-23,release 1.7 mends,eco,109644,70.49,8.97,14.5,0.0,591.4,6.4,1,0,16669.9,"make wide at 670466d: u_port_ar.valid_q (51.3 ps early) and 1 late port register hung; overflow is global route's (1 edge), detailed routing 0 DRC; views comparison 226 of 226; rebuilt at ce9d816 with the same figures and views byte for byte"
93,2026-12-23,release 1.6 mends,eco,107656,65.37,,30.2,,304.9,5.7,,,,"trial (flow of 6a9cccf, reverted in bb923c7): the SRAM clock plan judges its slew bounds against the leaf's own slew and the net's loads before the hang; u_cb1 hung at -4.1 ps input hold (run 91: -52.0 ps on its leaf); hold buffers 7,244 against run 91's 7,082; not kept"
94,2026-12-23,release 1.6 mends,eco,107401,65.19,8.65,6.2,0.0,623.4,5.4,2,0,15958.1,"make compact with ECO_PORT_EARLY_GROUP=1 (a456754): the early port registers of each of 14 leaf nets hung together on one BUFx8, worst 44.3 ps from the mean on the ECO's arrivals; overflow is global route's (2 edges), detailed routing 0 DRC; signoff --only clocks 16 of 16, port skew 42.7 ps; built in build/recon_compact_grp and again in build/recon_compact, DEF equal byte for byte"
95,2026-12-23,release 1.6 mends,release,107401,65.19,8.65,13.0,0.0,,4.7,2,0,15958.1,"release run of run 94 from a fresh clone of 5dba6b9 (make signoff-1.6 SIGNOFF_ARGS_1_6=--release, 91:45.87 elapsed): SIGNOFF PASS, 32 passed, record 22 of 22; DEF, final netlist and GDS (stamps cleared) equal run 94's; own checks all pass; wns and hold are sign-off's"
96,2026-12-23,release 1.6 mends,eco,105902,65.07,10.02,11.3,0.0,553.5,4.9,,,15886.4,"trial: every hold repair buffers only the ends that miss its margin (HOLD_MISSED_ONLY); hold buffers by the stage logs: tree 4,819 (run 94: 5,349), global route 1,592 (1,127), ECO 178 (653); overflow and DRC not kept (the folder was reused)"
97,2026-12-23,release 1.6 mends,eco,103787,64.82,9.41,27.1,0.0,617.1,6.2,1,0,15733.0,"trial: also u_port_ent's hung clock buffer at the driver of its net (PORT_UNIT_AT_DRIVER): 9 macros on the root; hold buffers by the logs: tree 3,015, global route 797, ECO 41; signoff --only clocks,slack,electrical: setup +24.8 ps, hold +3.0 ps, port skew 23.3 ps"
98,2026-12-23,release 1.6 mends,eco,102921,64.57,8.19,10.6,0.0,619.8,5.9,3,0,15578.0,"trial: also the macro pin's own slew kept in the SRAM clock plan (PLAN_PIN_SLEW_KEEP): u_cb1 on clknet_2_2_0_clk at +3.4 ps input hold; census 2,743 hold buffers; signoff --only clocks,slack,electrical: setup +18.6 ps, hold +0.02 ps (u_ls_ci writes at the ECO's 6 ps margin), port skew 23.7 ps"
99,2026-12-23,release 1.6 mends,eco,103221,64.60,8.17,10.6,0.0,619.8,10.0,3,0,15600.2,"trial: also ECO_HOLD_MARGIN=10, the ECO stage alone redone on run 98's route: ECO 357 hold buffers, 3,043 in all; signoff --only slack: hold +3.8 ps at FF"
100,2026-12-23,release 1.6 mends,eco,103221,64.60,8.17,10.6,0.0,619.8,10.0,3,0,15600.2,"make compact at 6c84368 (HOLD_MISSED_ONLY, PORT_UNIT_AT_DRIVER, PLAN_PIN_SLEW_KEEP, ECO_HOLD_MARGIN 10): DEF equal to run 99's; census 3,043 hold buffers; views comparison 226 of 226; whole sign-off SIGNOFF PASS, 31 passed: setup +18.6 ps SS, hold +3.8 ps FF, port skew 24.3 ps, 113.85 mW, IR 1.20%; bus plan rows written again from its table: 22 held buses as planned"
101,2026-12-24,release 1.6 mends,release,103221,64.60,8.17,18.6,0.0,,3.8,3,0,15600.2,"release run of run 100 from a fresh clone of 5b891f5 (make signoff-1.6 SIGNOFF_ARGS_1_6=--release, 81:51.07 elapsed): SIGNOFF PASS, 32 passed, record 22 of 22; DEF, final netlist and GDS (stamps cleared) equal run 100's; own checks all pass; wns and hold are sign-off's"
