run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
cg_first_place,dsync_cg,7_place,0.0,0.0,15.4,,not run,1791,first placement; recovery loop still a stub in the RTL
top_first_place,dsync_top,7_place,-371.3,-474.6,-4.9,,not run,89730,lockup latch from eth_clk to apb_clk timed as an unbounded crossing; core_rst_n late into the partitions
top_chain_order,dsync_top,7_place,-9.9,-17.3,19.8,,not run,89730,chains ordered by clock port; core_rst_n still 9.9 ps late against the partition view
top_reset_bound,dsync_top,7_place,0.0,0.0,6.7,,not run,,resets bounded to one shift period; 12.18 um stack gap and row-end halo faults in the floorplan check
top_floorplan_fix,dsync_top,7_place,0.0,0.0,5.6,,not run,89603,stack gap on the row grid and spare width in the middle gap; floorplan check passes
cg_split_sdc,dsync_cg,7_place,0.0,0.0,3.7,0.100,not run,1784,common constraints split from the flow's free test controls; early run passes
top_split_sdc,dsync_top,7_place,0.0,0.0,1.4,0.099,not run,89696,three partition views; early run and crossings pass
cg_recovery_rtl,dsync_cg,7_place,0.0,0.0,-6.3,0.100,not run,4385,recovery loop in; 27054 cells; worst setup slack +43.5 ps; core 74.57 x 112.05 um
top_tall_column,dsync_top,7_place,-128.9,-2572.7,20.6,0.099,not run,131677,partition 114 um tall; column reaches into the band; scan ports and u_fbuf_wr miss
cg_budgets_460,dsync_cg,7_place,0.0,0.0,-5.5,0.099,not run,4466,north-edge budgets 460 ps; 27745 cells; worst setup slack +44.7 ps
top_budgets_460,dsync_top,7_place,0.0,0.0,12.4,0.100,not run,133408,scan ports without outside budget; worst setup slack +39.3 ps; die 487.35 um square
cg_queue_rtl,dsync_cg,7_place,0.0,0.0,8.3,0.100,not run,4417,queue RTL of the pacing stage; 27036 cells; worst setup slack +38.5 ps; stitched netlist proved equal to the RTL
cg_first_route,dsync_cg,10_final,0.0,0.0,-29.3,0,0,4475,first route to GDS; sign-off: 222 ports without buffer and shift hold -29.3 ps at FF between the core and modulator trees
cg_shift_repair,dsync_cg,10_final,0.0,0.0,16.7,0,0,4521,port buffers and shift mode repaired beside the flow constraints; sign-off setup +24.8 ps; DRC and LVS pass; IR not judged
top_stack_gap_054,dsync_top,8_cts,0.0,0.0,,78488,not run,132444,global route overflow in the 0.54 um gaps between stacked partitions; 966 with 5.4 um and 1 with 10.8 um
top_macro_common_net,dsync_top,8_cts,-49.7,,,,not run,133187,SRAM clock pins on the lowest common net of their port registers: 749 ps on one tree stage and 15346 hold buffers
top_root_delay,dsync_top,8_cts,-0.0,,10.3,,not run,131398,eth_clk and apb_clk roots delayed to the mean arrival of core_clk; shift hold met with 2668 hold buffers in place of 13053
top_extracted_repair,dsync_top,10_final,0.0,0.0,12.5,0,0,132421,repair on extracted routes; sign-off timing passes: setup +4.2 ps at SS and hold +12.5 ps at FF; mod_clk0 and mod_clk4 insertion over 350 ps
cg_arbiter_fix,dsync_cg,10_final,16.8,0.0,16.2,0,0,4559,release arbiter fix; workload passes on the final netlist; sign-off power 10.70 mW; static drop 6.90% VDD and 10.02% VSS against 1% from 4 and 2 bump points
top_arbiter_fix,dsync_top,10_final,0.2,0.0,-9.7,0,0,7601,rebuilt on the fixed partition; flow report at SS; shift hold -9.7 ps at SS (tns -13.4 ps); hold buffers 6.64%
cg_first_whole,dsync_cg,10_final,15.3,0.0,13.9,0,0,4559,first whole sign-off run: 26 checks pass; ir open (6.90% VDD and 10.02% VSS from bump points); record needs a first --record run
top_clock_gating,dsync_top,10_final,6.0,0.0,8.9,0,0,7585,core_clk registers behind 21 new gates; 350 of 7503 flip-flops ungated; idle 27.74 mW against 96.00 mW (28.9%); the top's own 2.39 against 10.53 mW
cg_signoff_pass,dsync_cg,10_final,23.2,0.0,16.0,0,0,4528,whole sign-off PASS with register bank gates and the top's strap crossings as power sources; 7.85 mW
cg_crossing_sources,dsync_cg,10_final,16.8,0.0,16.2,0,0,4559,sign-off sources at the top's M7 crossings over the M6 pins in the pattern of u_cg5 and u_cg7; static drop 0.33% VDD and 0.32% VSS against 1%; grid DRC and LVS pass
top_base_grid,dsync_top,10_final,0.2,0.0,-9.7,0,not run,7601,layout before the bump grid; sign-off static drop 3.33% VDD and 3.71% VSS against 2% from one point a bump on the M7 straps
top_bump_grid,dsync_top,10_final,-28.0,-78.2,-18.0,0,0,7603,M8 and M9 straps aligned to the bump array; sign-off static drop 0.97% VDD and 0.83% VSS against 2%; grid routing DRC and LVS pass; flow: scan-port max-delay paths -28.0 ps and shift hold -18.0 ps at SS; hold buffers 8.51%
cg_signoff_final,dsync_cg,10_final,25.2,0.0,16.0,0,0,4517,whole sign-off PASS after the shift constraints took the top's clock arrivals; idle power 4.9%
top_signoff_final,dsync_top,10_final,8.5,0.0,11.1,0,0,7423,first whole sign-off run of the top: SIGNOFF FAIL with 27 checks passed; crossings (fixed in 002f1a0) and clocks port skew fail
cg_shift_budgets,dsync_cg,10_final,17.1,0.0,16.2,0,0,4541,shift clock on each port with the top's arrival as source latency (core_clk 325 ps and mod_clk 170 ps); flow shift hold +40.3/+25.4/+16.2 ps at SS/TT/FF; hold buffers 2.34%
top_sink_buffers,dsync_top,10_final,,,,0,0,7977,BUFx6f sink clusters and macro tap drivers; modulator clocks built to 332 ps; core_clk 552.4 ps; mod_clk 318.4 to 345.8 ps; flat shift hold passes; flat func setup -5.1 ps at SS on a scan input into u_eth_cdc
top_macro_buffer_at_tap,dsync_top,9_route,,,,,not run,7833,macro clock buffers beside their tap drivers; macros up to 200 ps behind their port registers and 9.63% hold buffers; taken back
cg_mod_pin_west,dsync_cg,10_final,,,,,not run,,mod_clk pin at the west end of the south edge; partition's modulator tree about 35 ps longer in its view; taken back
top_trunk_leaf_removed,dsync_top,10_final,,,12.5,0,0,7691,buffer in front of each lone partition pin taken out; mod_clk6 357.8 and mod_clk1 351.5 ps; up to 110 ps of slew at a partition pin
top_trunk_bufx24,dsync_top,10_final,,,,0,0,,last trunk buffer made a BUFx24; mod_clk0 350.1 and mod_clk1 354.1 ps at SS; taken back
top_clock_budgets,dsync_top,10_final,11.5,0.0,12.5,0,0,7700,modulator trunks on wide M6 and M7 built to 322 ps by the view; flat timing passes both modes at SS TT FF (hold +30.9/+20.6/+12.5 ps); core_clk 578.5 ps; mod_clk 319.8 to 340.6 ps; hold buffers 7.92%
top_trunk_width3,dsync_top,10_final,,,,0,0,7675,modulator trunks at three times the width on M6 and M7; flow's mod_clk0 and mod_clk4 insertion by the partition's view 341.9 and 340.4 ps against 342.2 and 342.0 ps at twice the width; taken back
top_groute_roots,dsync_top,10_final,,,,0,0,7660,delayed roots moved once on the global routes before their hold repair; hold buffers 6895 cells and 7.64% against 7929 and 8.63%; mod_clk roots moved twice; not taken yet
top_skew25,dsync_top,10_final,-0.3,,,0,0,7745,tree skew limit 25 ps in place of 40 ps; flat core_clk 573.8 to 665.8 ps and mod_clk0 358.7 ps at SS; hold buffers 8.26%; flat setup -0.3 ps at SS into u_eth_cdc; taken back
port_gate_taps,dsync_top,10_final,50.5,0.0,13.2,0,0,7753,macro clocks hung below each group's port gate; modulator trunks on wide M6 and M7; Ethernet-side scan inputs timed against eth_clk; flat timing passes both modes; core_clk 596.2 ps and skew 60.6 ps at SS; mod_clk0 351.5 and mod_clk4 351.9 ps; hold buffers 8.63%; idle 7.0%
top_signoff_second,dsync_top,10_final,2.3,0.0,13.0,0,0,7753,whole sign-off run at ba96d56: 28 checks pass with crossings and clocks (port skew 26.5 ps at SS); levels fails with no partition run beside it; power 97.2 mW without the partitions' own
cg_signoff_unchanged,dsync_cg,10_final,25.2,0.0,16.0,0,0,4517,whole sign-off PASS again on the unchanged layout at 3858479 so that the top's levels check finds the partition's run
top_no_groute_hold,dsync_top,10_final,36.6,,13.4,0,0,7537,no hold repair on the global routes at either level (repair after the tree and on extracted routes only); top hold buffers 3280 cells and 3.58% against 7929 and 8.63%; flow hold +13.4 ps at FF; router 0 violations; partition 2.04%; not taken into the signed layouts yet
outline_cg_first,dsync_cg,10_final,19.6,0.0,15.8,0,0,4543,first flat partition (110.32 x 74.52 um with 1.15 growth replaced by 1.075; 58.5% with taps) at the first derived budgets; taken back after the review (outline 1.480 and not 3:2; gate-enable and band-depth budgets)
outline_top_trial,dsync_top,10_final,3.5,0.0,14.3,0,0,7337,top on that partition: 436.32 um square; hold buffers 3897 cells 4.32%; four data inputs at 357 to 451 ps slew on the extracted routes and u_cg4/mod_clk at 102.2 ps; led to the ECO's pin buffers
outline_cg,dsync_cg,10_final,15.8,0.0,16.3,0,0,4549,flat partition at the reviewed budgets: 111.40 x 74.25 um (8271.6 um2); 58.2% without fill; hold buffers 1306 cells 2.20%
outline_cg_signoff_first,dsync_cg,10_final,25.0,0.0,16.2,0,0,4549,whole sign-off FAIL on ir (a VSS feed point left from the upright outline by a faulty splice of the new list) and record (figures of the upright outline)
outline_top_eco_slews,dsync_top,9_eco,-25.5,-38.5,,0,45,,ECO with a slew repair on the extracted routes: 74 slew buffers and 812 hold buffers at the crossings of the pin channels with the row and stack gaps; router left 45 markers there (also on a second call; 31 with a free site beside each new cell and 37 with two); flow setup on scan-input paths that only the flow's free scan_en times
outline_cg_signoff,dsync_cg,10_final,25.0,0.0,16.2,0,0,4549,whole sign-off PASS at the final outline (28 checks; die 8271.6 um2 against 8300; drop 0.26%; power 7.82 mW; wire 162640 um)
outline_top_noslew,dsync_top,10_final,-121.0,-542.4,12.9,0,0,7535,ECO without slew repair routed clean but the top missed setup on a ts_now net into u_cg6 detoured at the crossing of a pin channel with a stack gap (41.6 fF and 500 ps of slew); hold buffers 3.66%
outline_top,dsync_top,10_final,20.2,0.0,10.5,0,0,7337,rows stop 6 um above and below hard blocks so the stack gaps and the row gap hold no cells: 438.48 um square (192265 um2); flow setup +20.2 ps SS and hold +10.5 ps FF; hold buffers 6697 cells 7.55%; one clock pin at 101.4 ps
outline_flat,dsync_top,10_final,15.8,0.0,10.5,,,,flat timing passes func and shift at SS TT and FF; core_clk insertion 625.1 ps and skew 44.5 ps at SS; mod_clk 314.4 to 350.4 ps; partition domain skew at most 14.1 ps; worst clock-path slew 101.4 ps
outline_top_signoff,dsync_top,10_final,20.3,0.0,9.6,0,0,7337,whole sign-off PASS at the final outline (30 checks; die 192265 um2 against 200000; drop 0.53%; 159.8 mW; 832912 um of wire) after the partition's PASS
trunk_top_first,dsync_top,10_final,10.7,0.0,13.6,0,0,7131,trunk buffers up the pin channel: every modulator clock 317.1 to 344.6 ps and every clock pin within 89.9 ps flat; hold buffers 6213 cells 7.25%; a partial sign-off run then failed output_setup/func/SS by 0.05 ps from u_cg6/scan_out[7] to scan_out[55] (a crossing padded by shift-mode hold repair that the flow read at +10.7 ps)
trunk_top,dsync_top,10_final,16.9,0.0,13.6,0,0,7131,ECO setup margin of 15 ps at the top: one cell downsized on the scan_out[55] crossing (flow +10.7 -> +16.9 ps); hold repair unchanged (1526 buffers); hold buffers 6213 cells 7.25%; SLVT 12.3%; routed clean
trunk_flat,dsync_top,10_final,15.8,0.0,13.6,,,,flat timing passes func and shift at SS TT and FF (hold +35.4 / +23.7 / +13.6 ps); core_clk insertion 627.7 ps and skew 44.5 ps at SS; mod_clk 317.1 to 344.6 ps; partition domain skew at most 14.1 ps with 247 to 251 ps of core_clk inside each partition; worst clock-path slew 89.9 ps; idle power 5.3% partition and 7.3% top (5.340 against 73.200 mW)
trunk_top_signoff,dsync_top,10_final,12.7,0.0,13.5,0,0,7131,whole sign-off PASS with the trunk placement (29 checks; record written with --record and not compared; die 192265 um2 against 200000; drop 0.57%; 159.7 mW; 823972 um of wire; 2 h 8 min at eight threads)
release_cg,dsync_cg,10_final,25.0,0.0,16.2,0,0,4549,release 1.0 run from a fresh clone of 9fe4daf: whole sign-off PASS (28 checks; record passed); layout byte for byte that of 671feb8; 57 min at eight threads
release_top,dsync_top,10_final,12.7,0.0,13.5,0,0,7131,release 1.0 run: whole sign-off PASS (30 checks; record passed against the figures of trunk_top_signoff); layout byte for byte that of a71903e; 2 h 18 min at eight threads
release_flat,dsync_top,10_final,15.8,0.0,13.6,,,,own checks of the release 1.0 run: flat timing passes func and shift at SS TT and FF; core_clk insertion 627.7 ps against 595 (the one failure; skew 44.5 ps); mod_clk 317.1 to 344.6 ps; clock-path slew 89.9 ps; hold buffers 2.2% and 7.3%; SLVT 8.9% and 12.3%; idle power 5.3% and 7.3%; outline; scan shift and reset checks pass; 1 h 26 min
restamp_top_stack108,dsync_top,9_route,,,,9,82,,"first top route on the partition of the restamp from the recovered clock (then 115.45 x 76.95 um) with the stack gaps at their 10.8 um floor: global route overflow of 9 tracks near (272.5, 165.3) um and 82 shorts where u_cg6's pin channel meets the gap above it; the stack gap went to 11.88 um"
restamp_cg,dsync_cg,10_final,20.9,0.0,15.8,0,0,4858,"restamp from the recovered clock (commit 778c705): 115.02 x 76.68 um at 58.1%, 28290 cells; whole sign-off FAIL on mutants alone (22 of 30 caught, six survivors in pcr_offset) with the die-area goal open (8819.7 against 8300 um2); hold +30.5 / +21.7 / +15.8 ps SS/TT/FF; drop 0.35%; 8.12 mW; record written with --record; 78 min at eight threads beside the top's layout"
restamp_flat,dsync_top,10_final,6.8,0.0,11.1,,,,"own checks on the layouts of 778c705: flat timing passes func and shift at SS TT and FF (hold +37.5 / +23.2 / +11.1 ps); core_clk insertion 642.3 ps against 595 and mod_clk1 350.8 ps against 350 (the clock check's two faults); skew 70.7 ps; partition domain skew at most 16.3 ps; clock-path slew 80.8 / 65.9 / 61.9 ps; hold buffers 2.2% and 5.6%; SLVT 7.2% and 14.0%; channels 11.88 um"
restamp_top,dsync_top,10_final,10.2,0.0,9.5,0,0,7125,"top on the partition of the restamp from the recovered clock (commit 778c705): 445.77 um square (198711 um2) with 11.88 um stack gaps; routed clean; whole sign-off FAIL on levels alone (the partition's report of its run before the bench was strengthened); hold +37.1 / +23.0 / +9.5 ps SS/TT/FF both modes; hold buffers 4796 cells 5.6%; drop 0.55%; 163.0 mW; 869486 um of wire; mutants 26 of 30 and 16 of 20; record written with --record; 2 h 54 min at eight threads"
restamp_cg_second,dsync_cg,10_final,20.9,0.0,15.8,0,0,4858,"second whole sign-off run of the partition of 778c705 on the strengthened bench: SIGNOFF OPEN with every check passing but the pending die-area goal; mutants 27 of 30 and 19 of 20; record passed against restamp_cg; 45 min at twelve threads alone; the top's levels check run again on it stays open"
restamp_line_cg,dsync_cg,10_final,23.5,0.0,15.5,0,0,5077,"restamp on the line: 115.776 x 77.49 um (width capped by the top, aspect 1.494), core margin 0.54 um, 58.3% by the sign-off count, 29881 cells; whole sign-off FAIL on mutants (22 of 30 caught, control passed) and ir (power sources on the old straps, since regenerated); hold +41.1 / +26.2 / +15.5 ps SS/TT/FF; 8.42 mW; record written with --record; 98 min at eight threads beside the top's layout"
restamp_line_top_lockup,dsync_top,10_final,-32.0,,,,,,"first top layout on the partition of the restamp on the line: 447.12 um square (199916 um2); setup -32.0 ps at SS on u_port4_1.ram_wd[15]/SI, driven by scan_lockup_20 430 um away in half a cycle; with all 24 lockup latches moved beside their sinks on the launching trees the trees reached across the die and hold repair took 12807 buffers (13.8%)"
restamp_line_top,dsync_top,10_final,0.0,0.0,0.0,,,7167,"top on the partition of the restamp on the line with the 22 lockup latches more than 50 um from their sinks moved beside them on the capturing tree: flow final report at SS with no setup or hold fault; hold buffers 5604 cells 6.45%; 53970 placed cells; whole sign-off not run"
restamp_line_cg_signoff,dsync_cg,10_final,23.5,0.0,15.5,0,0,5077,"whole sign-off of the partition of the restamp on the line with the bench of e969d23 (offset-table case in restamp_cases, gap case in recovery_cases, twelve runs): SIGNOFF FAIL on gatesim alone, restamp_cases failing from seed 3 on both netlists and on the RTL (flow 1, PIDs 0x201 and 0x301 nine packet times off before a restart); mutants 27 of 30 and 17 of 20; drop 0.24%; bench runs 87 s; record written with --record, figures unchanged; 3 h 59 min at eight threads, three hours of it beside the top's remaining checks at four"
restamp_line_top_signoff,dsync_top,10_final,10.4,0.0,14.3,0,0,7167,"top on the partition of the restamp on the line, in two sign-off runs on the same layouts: a whole run at 5de0366 stopped after its grid check (crossings failed on two lockup latches, listed in 556e4a0; every other check reached passed) and the remaining checks alone at e969d23 (all 10 pass: crossings, routing, power 98.3 mW, drop 0.64%, clocks, constraints, exceptions, sdc, macros, mutants 26 of 30 and 16 of 20); hold +33.0 / +21.8 / +14.3 ps SS/TT/FF both modes; levels not run; idle power 7.2%"
line_fix_cg,dsync_cg,10_final,22.0,0.0,15.2,,0,5159,"partition on the RTL of bfa38cb (line of the packets kept across a later anchor and across a loss at that anchor): flow final report, 58.9% utilization (5159 of 8763.9 um2), setup +22.0 ps at SS, hold +40.5 / +25.9 / +15.2 ps SS/TT/FF, 30276 synthesized cells, 4333.2 um2 synthesized; router DRC report empty; about 7 min at eight threads; no sign-off run"
line_fix_top,dsync_top,10_final,0.0,0.0,13.0,9,0,7025,"top on the partition of line_fix_cg (RTL of bfa38cb), layout flow of c527040 at four threads in 55 min: flow final report setup 0.0 ps at SS (core_clk into latch scan_lockup_20), hold +31.9 / +19.4 / +13.0 ps SS/TT/FF; hold buffers 4311 cells, 367.3 um2, 5.2% of 7024.8 um2; nine congested gcells in the global route's report, router DRC report empty"
line_fix_flat,both,10_final,0.0,0.0,13.0,,,,"own checks on line_fix_cg and line_fix_top: flat timing passes in func and shift at SS/TT/FF (hold +31.9 / +19.4 / +13.0 ps); core_clk insertion 611.6 ps at SS against 595 (missed, 251 to 258 ps of it inside the partition), every mod_clkK within 350 ps (338.8 ps at most), skews within; clock-path slew 84.6 ps at most; outline, hold buffers (2.0% and 5.2%), SLVT (9.9% and 12.5%) and idle power (partition 4.7%, top 6.8%) pass; scan shift (8 chains, 6,280 flip-flops; 72 chains, 57,743) and the four-state reset check at seeds 1 and 2 on RTL and netlists pass"
line_fix_cg_signoff,dsync_cg,10_final,28.0,0.0,15.8,0,0,5126,"whole sign-off of line_fix_cg at c29c0c7 (bench with one call of each case task), --record at eight threads, 1 h 57 min: SIGNOFF PASS, 27 checks; hold +40.0 / +25.4 / +15.8 ps SS/TT/FF both modes; 58.5% of the core, aspect 1.494; mutants 27 of 30 and 18 of 20 (new control survivor: bit 4 of flow 1's fresh count); coverage 99.3% lines 97.5% branches; drop 0.28%; 8.54 mW; bench runs 71 s"
line_fix_top_signoff,dsync_top,10_final,0.0,0.0,12.8,0,0,7025,"whole sign-off of line_fix_top at c29c0c7, --record at ten threads, 2 h 14 min: SIGNOFF PASS, 29 checks, levels reading line_fix_cg_signoff; setup 0.0 ps at SS into scan_lockup_20 (+72.3 ps TT); hold +31.4 / +19.1 / +12.8 ps SS/TT/FF both modes; drop 0.52% VDD 0.68% VSS; 166.36 mW; mutants 26 of 30 and 16 of 20; bench runs 65 s"
line_cases_cg,dsync_cg,10_final,19.6,0.0,16.4,,0,5161,"partition on the RTL of d301468 (lock after the first anchored take at any GEARS, PCR PID placed like any other packet, places from an anchor queued behind, match up to 31 packets) with the core margin of d64496b (one row): flow final report setup +19.6 ps at SS, hold +35.3 / +25.6 / +16.4 ps SS/TT/FF; 5160.8 um2 of 8867.4 (58.2%); 30804 synthesized cells, 4369.4 um2 synthesized; hold buffers 1203 cells 1.97%; router DRC report empty; 14 min at eight threads"
line_cases_top,dsync_top,10_final,0.0,0.0,13.4,,0,7098,"top on the partition of line_cases_cg (RTL of d301468), layout flow of d64496b at eight threads in 70 min: flow final report setup 0.0 ps at SS (core_clk into a lockup latch), hold +35.1 / +20.8 / +13.4 ps SS/TT/FF; hold buffers 4516 cells, 375.5 um2, 5.29% of 7098.2 um2; 28333 synthesized cells; router DRC report empty; no sign-off run"
line_cases_flat,both,10_final,0.0,0.0,13.4,,,,"own checks on line_cases_cg and line_cases_top: flat timing passes in func and shift at SS/TT/FF; core_clk insertion 640.7 ps at SS against 595 and mod_clk1 351.0 ps against 350 (other mod_clkK 311.9 to 349.6 ps), skews within; clock-path slew 100.1 ps at u_ram2_1_u_macro_clock14559/A against 100 (fail); outline passes (58.6%, channel 11.89 um); hold buffers, SLVT, idle power, scan and reset checks not run"
line_cases_cg_signoff,dsync_cg,10_final,26.1,0.0,16.4,0,0,5161,"whole sign-off of line_cases_cg at 8200240 (bench with the four cases of the restamp on the line folded into recovery_cases and restamp_cases), --record at ten threads, 1 h 42 min: SIGNOFF PASS, 27 checks; hold +35.1 / +25.4 / +16.4 ps SS/TT/FF both modes; 58.2% of the core, aspect 1.494; mutants 27 of 30 and 17 of 20; coverage 99.5% lines 98.1% branches; drop 0.28%; 8.54 mW; bench runs 88 s"
line_cases_own,both,10_final,,,,,,,"own checks on line_cases_cg and line_cases_top not run in line_cases_flat: hold buffers 2.0% and 5.3% (limits 8% and 10%), SLVT 10.3% and 14.4% (at most 35%), idle power 4.8% of 8.60 mW and 6.9% of 79.5 mW (limit 15%), the scan shift through 8 chains (6,299 flip-flops) and 72 chains (57,895), and the four-state reset check on RTL and placed netlists at seeds 1 and 2 all pass"
line_cases_top_eco,dsync_top,10_final,0.0,0.0,12.5,,0,7099,"top on the partition of line_cases_cg with the ECO stage of 6fcbdf4 (input ports whose nets reach logic buffered, weak modulator trunk buffers made BUFx12f, one slow macro clock buffer's driver made BUFx16f), built from a clean checkout at eight threads: flow final report with no setup or hold fault, hold buffers 4516 cells 375.5 um2 5.29% of 7098.9 um2, router DRC report empty; partition's ECO database byte-identical"
line_cases_cg_signoff2,dsync_cg,10_final,26.1,0.0,16.4,0,0,5161,"whole sign-off of line_cases_cg rebuilt from a clean checkout, at 8a886ae with --record at twelve threads, 65 min: SIGNOFF PASS, 27 checks, figures of line_cases_cg_signoff again (hold +35.1 / +25.4 / +16.4 ps, drop 0.28%, 8.54 mW, mutants 27 of 30 and 17 of 20, coverage 99.5% and 98.1%); bench runs 60 s"
line_cases_top_signoff,dsync_top,10_final,0.0,0.0,12.5,0,0,7099,"whole sign-off of line_cases_top_eco at 6fcbdf4, --record at eleven threads, 1 h 31 min: SIGNOFF PASS, 29 checks, levels reading line_cases_cg_signoff2; hold +34.8 / +20.5 / +12.5 ps SS/TT/FF both modes; drop 0.51% VDD 0.75% VSS; 166.04 mW; mutants 26 of 30 and 15 of 20; bench runs 34 s. Own checks on both final layouts: flat timing passes in func and shift at SS/TT/FF (hold +35.1 / +20.8 / +13.4 ps); core_clk insertion 640.7 ps against 595 (fail, pending), mod_clkK 314.0 to 344.9 ps, clock-path slew 93.5 ps at most; outline, hold buffers 2.0% and 5.3%, SLVT 10.3% and 14.4%, idle power 4.8% and 6.9%, scan shift through 8 and 72 chains and the four-state reset check pass"
stretch_cg_first,dsync_cg,2_floorplan,,,,,not run,4656,"RTL of 04b0447 (stretch after a loss, 32-bit offsets): synthesis 4656.4 um2 against 4369.4, scan-inserted 5143.9 um2 would stand at 62.4% in the 115.776 um outline; the floorplan stage stops, so the width cap goes to 122.04 um"
stretch_cg_layout,dsync_cg,10_final,0.0,0.0,16.8,0,0,5562,"RTL of eabf5e0 with the flow of 9a0110d at eight threads, 7 min: 120.69 x 80.46 um at 58%, 33,013 synthesized cells, hold buffers 1440 cells 116.5 um2 2.10%, flow final report with no setup or hold fault, router DRC report empty"
stretch_top_layout,dsync_top,10_final,0.0,0.0,,0,0,7045,"top on stretch_cg_layout, about 28 min: 457.11 um square (208,950 um2, goal 200,000), hold buffers 5310 cells 437.0 um2 6.20%, flow final report with no setup or hold fault, router DRC report empty; the scan stitch of 9a0110d leaves a lockup latch that feeds a partition in place"
stretch_cg_signoff,dsync_cg,10_final,23.0,0.0,16.8,0,0,5562,"whole sign-off of stretch_cg_layout at 9c64b8c with the testbench before the stretch cases and the previous outline's power sources, six threads, 2 h 12 min: SIGNOFF FAIL on mutants alone (22 of 30), 26 checks passed; hold +38.4 / +25.5 / +16.8 ps SS/TT/FF both modes; utilization 58.28%, aspect 1.500; 9.29 mW; coverage 99.49% and 97.81%"
stretch_cg_final,dsync_cg,10_final,,,,,,5562,"lock, design, bench, coverage, mutants and ir of stretch_cg_layout at a5a36df with the testbench of 49b4049 and the power sources of the new outline, five threads: bench 25 items (12 runs 80 s), coverage 99.49% and 97.81%, drop 0.32% VDD and 0.29% VSS, mutants 22 of 30 (FAIL, pending)"
stretch_flat,both,10_final,0.0,0.0,14.3,,,,"own checks on stretch_cg_layout and stretch_top_layout: flat timing passes in func and shift at SS/TT/FF (func hold +34.9 / +22.9 / +14.3 ps, shift FF +4.7 ps); core_clk insertion 674.4 ps against 595 (fail, pending), skew 75.0 ps; mod_clkK 316.1 to 335.5 ps; clock-path slew 82.1 ps at most; outline, hold buffers 2.1% and 6.2%, SLVT 12.2% and 13.9%, idle power 4.7% and 6.7%, scan shift through 8 and 72 chains and the four-state reset check at seeds 1 and 2 pass"
stretch_top_signoff,dsync_top,10_final,0.0,0.0,12.6,0,0,7045,"whole sign-off of stretch_top_layout at a5a36df, --record at ten threads, 1 h 46 min: SIGNOFF FAIL on mutants (25 of 30) and levels (the partition's run failed), goals open (die area 208,950 um2, pending); 26 checks passed, bench 25.000 Gb/s and 33.3 ns in 55 s, 172.04 mW"
pairs_top,dsync_top,10_final,-26.2,-26.2,15.5,0,0,6267,"top with the facing pairs (commit a2caf19) and core_clk trunks to the partitions (commit 6a73943) on the partition of stretch_cg_layout (rebuilt, same figures), eight threads: 437.40 um square (191,319 um2); global route without overflow, router DRC and antenna reports empty, 822,178 um of wire; hold buffers 3415 cells 280.4 um2 4.47%; flow final report setup -26.2 ps at SS from each partition's cfg_ack to u_apb_regs.u_gate_access, hold +15.5 ps at FF"
pairs_flat,both,10_final,-24.0,,38.4,,,,"flat timing of pairs_top in mode func at SS only (TT, FF and mode shift cut off for time): setup -24.0 ps at u_apb_regs.u_gate_access.u_icg/ENA, hold +38.4 ps; core_clk 629.5 ps (674.4 before) with skew 136.4 ps (limit 100), top registers mean 507.7 max 545.1, partitions 596.0 to 629.5 with 287 to 294 ps inside; mod_clk4 356.2 ps (limit 350), other mod_clkK 327.7 to 343.4 ps"
pairs_top_eco,dsync_top,10_final,5.4,0.0,15.5,0,0,6278,"pairs_top with the ECO stage's move of the partitions' core_clk trunks (commit 6871508), four threads: each trunk one delay cell earlier (28.7 ps), u_cg6's two; flow final report setup +5.4 ps at SS, hold +38.4 / +24.6 / +15.5 ps SS/TT/FF in both modes; hold buffers 3395 cells 278.8 um2 4.44%; router DRC and antenna reports empty; floorplan check passes on the routed top (437.40 um, channels 11.89 um); flat timing and own clock checks not finished"
pairs_flat_eco,both,10_final,7.6,,38.4,,,,"flat timing of pairs_top_eco in mode func at SS only (TT, FF and shift cut off for time): FLAT TIMING PASS, setup +7.6 ps at u_apb_regs.u_gate_access.u_icg/ENA, hold +38.4 ps; core_clk 601.0 ps against 595 (674.4 on eabf5e0) with skew 107.9 ps against 100, latest u_cg2; top registers mean 507.7 max 545.0; mod_clk4 356.2 ps against 350, other mod_clkK 327.6 to 343.4 ps; check-clocks not run"
held_cg_signoff,dsync_cg,10_final,23.7,0.0,16.2,0,0,6594,"whole sign-off of the partition of the RTL and flow of 161ef29 at 954ccc2, --record at eight threads, 2 h 37 min: SIGNOFF OPEN with mutants open (19 of 30, pending), 26 checks passed; hold +35.2 / +26.1 / +16.2 ps SS/TT/FF both modes; utilization 58.42%, aspect 1.500 (131.22 x 87.48 um); 10.86 mW; coverage 99.84% and 98.22%; drop 0.55% with the power sources of the previous outline; bench 94 s"
held_top_layout,dsync_top,10_final,0.0,0.0,12.7,0,0,6911,"top of the RTL and flow of 161ef29 on the partition of held_cg_signoff, eight threads, 50 min on a loaded machine: 478.17 um square (228,647 um2), hold buffers 5,028 cells, 6.07%; flow final report hold +12.7 ps (func FF and shift FF)"
held_flat,both,10_final,17.5,0.0,12.7,,,,"own checks on held_cg_signoff and held_top_layout: flat timing passes in func and shift at SS/TT/FF (func setup +17.5 ps, hold +31.5 / +20.8 / +12.7 ps, shift +15.7 / +19.8 / +12.7 ps); core_clk insertion 730.0 ps against 595 (fail, pending), skew 48.5 ps; mod_clk1 353.7 and mod_clk4 362.7 ps against 350 (fail), the others 317.0 to 347.4 ps; clock-path slew 95.3 ps at most; outline, hold buffers 2.0% and 6.1%, SLVT 12.3% and 12.5%, partition idle power 5.4% pass"
pairs_held_floorplan,dsync_top,2_floorplan,,,,,,,"floorplan stage of the flow of ed92893 (facing pairs) with the partition of 161ef29: 458.46 um square (210,186 um2), band 68.58 um; not laid out further"
held_top_signoff,dsync_top,10_final,,,,0,0,6911,"whole sign-off of held_top_layout at fe8cce9, --record at ten threads: bench 25.000 Gb/s and 33.3 ns in 95 s, slack 39 of 39 in both modes at SS/TT/FF, gatesim, crossings, LVS, DRC, grid, power and drop (0.59% VDD, 0.79% VSS) pass; electrical FAIL (slew 0.402 ns against 0.32 at four output-port buffers of mod2_tdata, pending); mutants 22 of 30 and 14 of 20 (open); its last checks had not reported when the runs table was written"
held_cg_final,dsync_cg,10_final,,,,,,6594,"bench, coverage, mutants and drop of held_cg_signoff's layout at fe8cce9 with the final testbench (lanes, 16-entry offset table case, gear_steps) and the power sources of the new outline, four threads: bench 12 runs in 77 s, coverage 99.8% and 98.2%, drop 0.31% VDD and 0.29% VSS; mutants 23 of 30 and 17 of 20 (open)"
facing_held,dsync_top,10_final,-42.8,-129.0,15.0,,0,6538,"top with the facing pairs and partition core_clk trunks (commit 030f1fd) on the partition of the held PCRs (rebuilt at the same outline, 131.22 x 87.48 um), eight threads: 458.46 um square (210,186 um2); setup -42.8 ps at SS from u_cg3 (trunk 67 ps late, no delay cell to remove), hold +40.2 / +25.2 / +15.0 ps SS/TT/FF; 54 slew violations up to 699.6 ps; hold buffers 5379 cells 448.5 um2 6.86%; router DRC and antenna reports empty; mod_clk 339 to 402 ps in the flow report; not run through sign-off"
rebuilt_cg_signoff,dsync_cg,10_final,23.7,0.0,16.2,,0,6594,"partition whole sign-off run (six cores, 2 h 53 min, --record) on the partition rebuilt from an empty build folder at commit 030f1fd: SIGNOFF OPEN, 26 passed, mutants 24 of 30 (80%, 23 by the own bench; stretch_flows caught pcr_offset:471) and 17 of 20; bench 90 s; coverage 99.8 / 98.2%; drop 0.311% VDD, 0.294% VSS; its 16 recorded figures equal those of held_cg_signoff"
rebuilt_top_layout,dsync_top,10_final,16.9,0.0,12.7,,0,6911,"top of commit 2404089 (flow of fe8cce9 with the stage check of 030f1fd) on the partition of rebuilt_cg_signoff, eight threads, floorplan on rebuilt after facing_held (synthesis from the empty build folder): 478.17 um square; hold buffers 5028 cells 419.3 um2 6.07%; flow final report setup +16.9 ps at SS (a max-delay path; core_clk +22.1 ps), hold +12.7 ps at FF, slew over 320 ps at three output-port buffers of mod2_tdata (392.4 ps at most)"
rebuilt_top_quick,dsync_top,10_final,8.7,,12.3,,,6911,"sign-off command --only rtl,structure,parasitics,slack,electrical on rebuilt_top_layout (six cores, 49 min): rtl, structure, parasitics and slack (39 items) pass; electrical open on its pending row (slew 0.4019 ns at output11280/A, mod2_tdata)"
rebuilt_top_signoff,dsync_top,10_final,8.7,,12.3,,0,6911,"top whole sign-off run at commit 2404089 on rebuilt_top_layout (twelve cores, --record): structure, bench (69 s), coverage, equiv, rtl, crossings, gatesim, grid, lvs, macros, placement, drc, parasitics, slack (39), corners, power, constrained, clocks, exceptions, sdc, routing and ir (0.59% VDD, 0.79% VSS) pass; SIGNOFF OPEN with electrical, mutants (22 of 30), goals (die area) and levels (partition OPEN) open on their pending rows; 2 h 14 min; 19 figures recorded"
offset_layouts,dsync_cg,10_final,17.3,0.0,,,0,7316,"partition of the RTL of commit 232dc29 (32 offset entries, entries in use never replaced, nine scan chains) with the flow of commit a6475a4, eight threads: 138.00 x 92.34 um, 58.0% in the flow's report; 8,654 flip-flops on 9 chains with 41 lockup latches; hold buffers 1726 cells 140.7 um2 1.92%; flow final report setup +17.3 ps at SS"
offset_layouts,dsync_top,10_final,0.0,0.0,13.9,,0,7095,"top of the RTL of commit 232dc29 on that partition, eight threads: 491.67 um square (241,739 um2); hold buffers 6007 cells 520.2 um2 7.33%; flow final report core_clk setup 0.0 ps at SS and TT at the lockup latches' borrowing, 34.0 ps otherwise; the ECO stage of commit 2035d70 split no net and left the database unchanged"
offset_cg_signoff,dsync_cg,10_final,25.8,,16.2,,0,7316,"partition whole sign-off run at commit a6475a4 with the bench of commit ded278b (ten cores, 2 h 36 min, --record): SIGNOFF FAIL, 25 passed; gatesim fails on restamp_cases from the third random start (loss_total finds 2 PCRs of flow 1's PCR PID where it needs 3; a fault of the case's window); mutants 24 of 30 and 16 of 20 open; hold +39.7 / +26.7 / +16.2 ps SS/TT/FF; drop 0.28%; coverage 99.8 / 98.2%; bench 94 s; 43,441 cells"
offset_top_quick,dsync_top,10_final,0.0,,13.9,,,7095,"sign-off command --only electrical,slack on the top of offset_layouts (four cores, 1 h): electrical passes (no slew, capacitance or fanout miss; its pending row removed) and slack passes (39 items; hold +31.9 / +21.6 / +13.9 ps SS/TT/FF; setup 0.0 ps at the lockup latches)"
offset_flat,dsync_top,10_final,0.0,,-4.4,,,,"own checks on the layouts of offset_layouts (make flat-timing check-targets scan-sim xcheck, three threads): flat timing passes in func at SS/TT/FF (hold +34.0 / +21.9 / +14.1 ps, setup 0.0 ps at the lockup latches) and in shift at SS/TT (+12.5 / +2.7 ps) and fails in shift at FF (hold -4.4 ps at scan_out[62], u_cg6's last chain); clock check fails: core_clk 769.4 ps at SS, mod_clk 328.0 to 471.6 ps (six of eight over 350), partition share 354.1 to 356.7 ps of core_clk and 212.2 to 217.6 ps of mod_clk; clock-path slew 97.9 ps at most; SLVT 12.2% / 13.7%; hold buffers 1.9% / 7.3%; outline checks pass (widest channel 11.92 um); scan shift through 9 and 80 chains and the four-state reset check at seeds 1 and 2 pass"
offset_top_signoff,dsync_top,10_final,,,,,0,7095,"top whole sign-off run on the layouts of offset_layouts (ten cores, --record, started 15:21 UTC beside the own checks): lock, design, structure, bench (25 items), coverage, rtl, equiv, placement, gatesim (24 items), crossings, grid, lvs, macros, mutants (26 of 30 and the control draw) and drc (0 violations) passed within 1 h 52 min; the rest had not finished when this row was written"
offset_idle,dsync_top,10_final,,,,,,,"own idle power check (make check-idle-power, three threads) on the layouts of offset_layouts: idle power 4.7% of the workload's in the partition and 6.6% at the top, within 15%"
offset_cg_mutants,dsync_cg,10_final,,,,,,,"sign-off command --only mutants (four cores, 5189 s) with the bench of commit 0165ed6 on the RTL of 232dc29, same draw as offset_cg_signoff: 27 of 30 in the full draw (24 by the design file's runs) and 17 of 20 in the control draw; FAIL only on the pending row, since removed"
