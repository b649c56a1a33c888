run,name,date,commit,level,stage reached,result,clk_core WNS (ps),rx_clk WNS (ps),tx_clk WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC,cell area (um2),utilization (%),cells
001,lane_first_synthesis,2026-12-20,2431a3b,tl_lane,synthesis,outline derived,-218.9,,,-52394,,,,3124.4,,16746
002,lane_first_placement,2026-12-20,2431a3b,tl_lane,placed,stand-in SDC; crossings unbounded,-176,-200,-246.7,-56519,,0.099,not routed,3733,60.2,18577
003,lane_first_equivalence,2026-12-20,2431a3b,tl_lane,equivalence,INCONCLUSIVE with pin swaps then EQUIVALENT,,,,,,,,,,18577
004,top_first_synthesis,2026-12-20,2431a3b,usb4_tl,synthesis,over the size bar,-286.6,,,-342880,,,,16576.7,,67094
005,top_first_floorplan,2026-12-20,2431a3b,usb4_tl,floorplan,grid cut off in the notch,,,,,,,,,,
006,deskew_depth,2026-12-20,32f8315+flow,tl_lane,synthesis,depth 12 nearest 22000,+30.5,,,0,,,,3276.0,,17262
007,lane_flow_constraints,2026-12-20,32f8315+flow,tl_lane,placed,met; EQUIVALENT; check 20/20,+132.5,+1346,+1105,0,-56.5,0.098,not routed,3908,59.7,18636
007,lane_flow_constraints (rtl of 06:51),2026-12-20,32f8315+flow,tl_lane,placed,met; EQUIVALENT; check 20/20 after the inverter fix,+126.8,+1307.7,+1283.3,0,-26.8,0.099,not routed,3913,59.8,18622
008,lane_views_ff,2026-12-20,32f8315+flow,tl_lane,views,FF stopped then written,,,,,,,,,,
009,top_floorplan,2026-12-20,32f8315+flow,usb4_tl,floorplan,5 stops then grid whole,,,,,,,,,,
010,top_placement,2026-12-20,32f8315+flow,usb4_tl,placed,met; chains over limit,+0.09,+1819,+1460,0,-6.3,0.099,not routed,14063,70.3,95338
010,top_placement (second run),2026-12-20,32f8315+flow,usb4_tl,placed,clk_core -99 (RTL loop),-99.0,+1819,+1462,-8019,-5.1,,not routed,,,89642
010,top_placement (third run),2026-12-20,32f8315+flow,usb4_tl,placed,within 5% of the period; chains over limit,-9.9,+1733.7,+1644.3,-66,-5.3,0.099,not routed,12027,68.4,77946
010,top_placement (fourth run),2026-12-20,32f8315+flow,usb4_tl,placed,met; chains over limit,+8.8,+1733.8,+1644.3,0,-2.2,0.099,not routed,11899,68.3,76326
011,ci,2026-12-20,32f8315+flow,both,test,failed at lane mutants; rest passed,,,,,,,,,,
012,top_twelve_chains,2026-12-20,39b1152+flow,usb4_tl,placed,12 chains of 1317-1319 flops; check 31/31; clk_core missed on RTL under rework,-87.4,+1757.9,+1647.6,-23108,+1.3,,not routed,11845,68.2,75922
013,lane_clock_tree_and_hold,2026-12-20,e0bf8fe+flow,tl_lane,cts,met; hold cells 10.4% of cell area against 8%,+4.3,+1287.7,+1175.0,0,+0.01,,not routed,4560,70,
014,lane_route,2026-12-20,e0bf8fe+flow,tl_lane,final,routed with 0 violations; GDS written,+17.7,+1285.1,+1167.1,0,+2.0,0,0,4537.5,70.0,25763
015,lane_signoff (run 1),2026-12-20,e0bf8fe+flow,tl_lane,signoff,FAIL structure electrical slack record,+37.5,,,0,-0.0006,0,0,4596.8,70.9,26597
015,lane_signoff (run 4),2026-12-20,e0bf8fe+flow,tl_lane,signoff,FAIL structure:latch only (pending),+23.8,,,0,+1.0,0,0,4537.5,70.0,25763
016,ci,2026-12-20,e0bf8fe+flow,both,test,pass in 14 min 13 s; top bench and mutants open,,,,,,,,,,
017,lane_shift_hold,2026-12-20,3dfe611+constraints,tl_lane,signoff,SIGNOFF PASS; hold cells 1.51% of cell area (was 10.39%),+20.4,,,0,+1.1,0,0,4131.2,63.8,20230
018,lane_signoff_pass,2026-12-20,bfaf74b,tl_lane,signoff,SIGNOFF PASS; hold-cell share 10.39% open,+23.8,,,0,+1.0,0,0,4537.5,70.0,25763
019,top_placement_head,2026-12-20,99ce61b,usb4_tl,placed,within 5% of the period; check 31/31,-43.75,+1039,+1554,-2452,+23.1,,not routed,12162,68.5,79946
020,top_clock_tree,2026-12-20,562350d+flow,usb4_tl,cts,clk_core insertion 654 ps and hierarchy skew 338 ps fail on the lane tree; top skew 43 ps; SRAM lead 52.6 ps at FF; hold cells 8.83%,-69.1,,,-45815,+1.5,,not routed,,55,
021,top_global_route,2026-12-20,562350d+flow,usb4_tl,global_route,overflow at the inner corner (16738 tracks over derated capacity); 29 slew misses,-299.2,+1338.6,+1231.6,-88545,-13.2,16738 tracks,not routed,,55,
022,top_placement_clock_ports,2026-12-20,24e53d1,usb4_tl,placed,met at SS; check 31/31,+19.04,+1048,+1571,0,+25.1,,not routed,10424,66.9,60447
023,lane_fast_clock_tree,2026-12-20,020ac40+flow,tl_lane,signoff,SIGNOFF PASS; trees 176 to 179 ps mean at SS,+68.4,,,0,+1.2,0,0,4050.6,61.9,
024,top_bus_strip,2026-12-20,1b7b41c (trials),usb4_tl,global_route,strip 34.83 um and rows cut east of lane 4: first-route overflow 21318 to 452 tracks; XOR trees: WNS after routing repair -12.0 ps,-12.0,,,-27,+3.5,616 tracks,not routed,,,
025,top_route,2026-12-20,a78bfb4,usb4_tl,final,routed clean after macros and adapter pins put on tracks,+18.13,,,0,+9.43,0,0,,53.0,
026,top_first_signoff,2026-12-20,a78bfb4,usb4_tl,signoff,stopped after drc: netlist name clash; min period at lane pins -127.9 ps; hold FF -8.7 ps; 6 slew and 28 port buffer misses,,,,,-8.7,0,0,,,
027,top_signoff,2026-12-20,880c5b7,usb4_tl,signoff,slack met in both modes at every corner; drc and lvs pass; electrical (11 slew pins and scan_clk buffer) and ir (7.9%) fail; structure listed at aac38f6,+9.8,,,0,+6.2,0,0,,53.0,
028,top_repeater_band,2026-12-20,43f1ee8,usb4_tl,signoff,electrical passes; ir 2.49% VDD and 2.41% VSS at clock buffers; slack met in both modes at every corner; drc and lvs pass,+13.6,,,0,+5.9,0,0,,53.0,
029,top_grid,2026-12-20,9aad217,usb4_tl,signoff,ir passes (1.07% VDD and 1.08% VSS); electrical passes; slack met in both modes at every corner,+10.8,,,0,+10.1,0,0,,53.0,
030,top_current_configuration,2026-12-21,9aad217 (configuration of 763b697),usb4_tl,signoff,stopped at 12900 s for memory; every check reached passed (drc included); audits and record without a result,,,,,,,,,,
031,top_clock_mean,2026-12-21,a5d8fd6 (trial on run 029's placement),usb4_tl,final,flat func passes at SS TT FF (setup +18.4 ps at SS); flat shift hold -4.2 ps at FF; not signed off,,,,,+2.2,,,,,
032,closing_run,2026-12-21,8e638b0 (runs at c2f8e35 and 78af8f1),both,signoff,tl_lane SIGNOFF PASS; usb4_tl electrical fails on 10 scan_out port buffers and gatesim and mutants on bench faults since mended; audits without a result at landing; flat shift FF hold -16.1 ps,+9.5,,,,+8.4,0,0,,,
033,top_flat_hold_margin,2026-12-21,8e638b0 + flow hold margin (trial),usb4_tl,final,flat func SS setup -0.8 ps and func TT hold -0.4 ps; margin not committed,-0.8,,,,-0.4,,,,,
034,top_scan_out_buffers,2026-12-21,2aa625b,usb4_tl,final,electrical passes (13 of 13); no other check run,,,,,,,,,,
035,shift_clock_balance,2026-12-21,fa4d5c9 (trial 5 on run 034's placement),usb4_tl,final,flat timing passes in both modes at SS TT FF; shift FF hold -16.1 -> +3.3 ps; func SS setup +26.1 ps,,,,,+3.3,,,,,
036,closing_run,2026-12-21,fa4d5c9,both,signoff,tl_lane SIGNOFF PASS and release PASS; usb4_tl fails slack (setup -32.8 ps func SS on the credit update path) and gatesim (bench wait mended in f49b4a7); flat shift passes at SS TT FF; SRAM lead FF 33.0 ps and scan_clk skew SS 101.2 ps miss,-32.8,,,,+5.6,0,0,,53,52317
039,layout_e1_e2,2026-12-21,8827c60,both,final (top sign-off stopped at its start),tl_lane SIGNOFF PASS (27 checks); usb4_tl flow final setup +7.3 ps and hold +12.0 ps; stopped for run 040 with finding E3,+7.3,,,0,+12.0,,,,53,52388
040,closing_run,2026-12-21,20890df,both,signoff,SIGNOFF PASS at both levels (tl_lane 27 checks; usb4_tl 29 checks; setup +4.5 ps and hold +3.9 ps at the top); own checks pass but check-clock-tree-usb4_tl at SS (clk_core 105.2 ps and scan_clk 121.8 ps across the levels; SRAM lead FF 51.2 ps passes),+4.5,,,0,+3.9,0,0,12488,53,52972
041,release_tl_lane,2026-12-21,20890df,tl_lane,signoff --release,SIGNOFF PASS (28 checks; record 15 of 15 figures),+66.4,,,0,+3.1,0,0,4046.5,,17357
042,top_feed_threshold,2026-12-21,2594724,usb4_tl,final (sign-off not run),feed pads on SL; own clock tree check on the global route estimate passes at SS TT FF (clk_core 54.9 ps and scan_clk 72.0 ps at SS against 80.6 and 96.7 ps for run 040 on the same estimate; SRAM lead FF 52.3 ps); flow final setup +2.2 ps and hold +9.8 ps,+2.2,,,0,+9.8,,0,,,
043,port_faults,2026-12-22,3ac704c,usb4_tl,final (sign-off's slack check alone),layout trial of the port fault mends H1 to H10: synthesis 53952 cells; flow final setup +2.2 ps and hold +3.3 ps; sign-off's slack check -2.3 ps on an input budget into an adapter FIFO entry (41 of 42 items),-2.3,,,,+5.2,,0,,,53952
044,closing_run,2026-12-22,8035047,both,signoff,SIGNOFF PASS at both levels (tl_lane 27 checks; usb4_tl 29 checks; setup +4.2 ps and hold +5.2 ps at the top); every own check passes (top clock skew across the levels at SS: clk_core 36.9 ps and scan_clk 48.8 ps),+4.2,,,0,+5.2,0,0,12560,,53932
045,repeat_run,2026-12-22,ba7dbbf,both,signoff,SIGNOFF PASS at both levels with the record compared (tl_lane 28 checks and 15 of 15 figures; usb4_tl 30 checks and 18 of 18 figures); every figure and own check line as in run 044; IR drop tl_lane 0.43% and usb4_tl 1.34% VDD / 1.09% VSS,+4.2,,,0,+5.2,0,0,12560,,53932
046,closing_run,2026-12-23,4bd7c26,both,signoff,SIGNOFF PASS at both levels (tl_lane 27 checks; usb4_tl 29 checks; setup +16.9 ps and hold +9.3 ps at the top; 53845 cells buffers and ties aside) on the layout of 26b7101 (mends K1 and K2); its first top sign-off failed crossings on the unlisted K1 synchronizer; every own check passes,+16.9,,,0,+9.3,0,0,12602,,54076
047,release,2026-12-23,4bd7c26,both,signoff --release,SIGNOFF PASS at both levels with the release bars on run 046 build (tl_lane 28 checks and record 15 of 15; usb4_tl 30 checks and record 18 of 18),+16.9,,,0,+9.3,0,0,12602,,54076
048,write_port_trials,2026-12-23,fe1624f to 2b6e76e,usb4_tl,final (flow report),layout trials of K2's write ports in work trees: earlier synthesis settings placed -15.4 ps; the higher synthesis effort routed +1.26 ps (fe1624f); sync fix at 49b77af routed -15.48 ps (27 endpoints) and -7.87 ps with 30 ps placement margin; synthesis variants 1 and 2 at both levels routed +9.43 and +10.76 ps; variant 2 at the top alone stopped in detailed routing,+10.8,,,0,+9.7,0,0,,,52658
049,closing_run,2026-12-23,2b6e76e,both,signoff,tl_lane SIGNOFF PASS (27 checks); usb4_tl SIGNOFF FAIL on goals only (bench words_per_cycle 0.9965 against 1: port 3 lost 6 transmit slots) with 28 checks passed (setup +16.3 ps and hold +9.0 ps at the top; 52469 cells buffers and ties aside); every own check passes,+16.3,,,0,+9.0,0,0,12516,,52658
050,sync_port_trials,2026-12-24,4bf9b42 to 0efc956,both,signoff (stopped after power),layout trials of the sync's own read port (top draws 1/2/3 routed -19.2/-15.9/-3.2 ps in the flow); closing run of 0efc956: tl_lane SIGNOFF PASS; usb4_tl slack failed by 0.065 ps on one endpoint at func/SS; lock to power otherwise passed (bench words_per_cycle 1); stopped before gatesim and the rest,-0.1,,,-0.1,,0,0,,,
051,closing_run,2026-12-25,5e89482,both,signoff,tl_lane SIGNOFF PASS (27 checks); usb4_tl SIGNOFF FAIL on clocks only (clock slew 60.062 ps against 60 at TT on one register's clock pin) with 28 checks passed (setup +7.3 ps and hold +4.7 ps; bench words_per_cycle 1; 53449 cells buffers and ties aside); ECO swapped 60 cells to the super-low threshold,+7.3,,,0,+4.7,0,0,12699,,53633
052,closing_run,2026-12-25,a05952a,both,signoff,tl_lane SIGNOFF PASS (27 checks); usb4_tl SIGNOFF PASS (29 checks: setup +7.3 ps and hold +4.7 ps; clock slew 42.568 ps at TT; bench words_per_cycle 1; 53449 cells buffers and ties aside); every own check passes (SRAM clock lead 46.9 ps at FF); ECO moved 1 clock sink and swapped 6 SRAM pads and 60 cells,+7.3,,,0,+4.7,0,0,12699,,53633
