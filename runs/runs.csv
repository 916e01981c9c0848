run,date,commit,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,cells,utilisation pct,note
bank_floorplan_1,2026-12-25,4035a3b,cgn_bank,2_1_floorplan (power grid failed),,,,,,,9886,,Stand-in netlist with the bank's ports and nine macros. PSM-0069 on the VSS rail at the die edge. Core inset by two rows.
bank_place_1,2026-12-25,c7f19cf,cgn_bank,3_place,0.000,0.000,-0.012,,,2955.7,21588,48.0,Bank RTL uncommitted. scan_en left unbuffered (15.5 ns slew on every SE pin) because the resizer skips the case-analysed net.
bank_place_2,2026-12-25,c7f19cf,cgn_bank,3_place,0.000,0.000,-0.012,,,2996.1,21541,48.1,Bank RTL uncommitted and edited since bank_place_1. scan_en tree built with the case analysis lifted. No slew or capacitance violation left.
top_synth_1,2026-12-25,c7f19cf,cgn_top,1_synth,,,,,,3569.2,22546,,Banks as black boxes. Their RTL parameters stayed on the instances and the early sign-off run could not read the netlist (STA-0171).
top_synth_2,2026-12-25,c7f19cf,cgn_top,1_synth,,,,,,3558.2,21922,,Black-box parameters removed. Early sign-off passes sdc and constrained and exceptions. 7125 flops in the spine.
bank_queue_depth,2026-12-25,86a6a6c,cgn_bank,1_synth,,,,,,2717.4,21286,,EVENT_QUEUE_DEPTH 8 16 32 give 20411 21286 22468 cells. Bank RTL uncommitted (sha256 c7638388c433).
bank_place_3,2026-12-25,86a6a6c,cgn_bank,3_place,0.000,0.000,-0.012,0,,3003.0,20958,48.1,Bank RTL uncommitted (sha256 c7638388c433). Setup slack +0.098 ns slow and +0.167 ns fast with ideal clocks. Overflow from a global route outside the flow.
top_floorplan_1,2026-12-25,1ecc420,cgn_top,2_floorplan (power grid failed),,,,,,,,,Stand-in netlist and bank abstract. MPL-0005 on mirrored banks with M4 and M6 pins. PSM-0069 at the die edge and above u_bank0. Core inset by two rows and keep-out made by row cutting only.
top_place_1,2026-12-25,86a6a6c,cgn_top,3_1_global_place (constraint check failed),-0.104,-3.069,-0.016,,,4136.6,22040,80.7,Top flow uncommitted. Bank views from the placed bank. 32 top scan outputs driven by bank pins without arcs stopped the check.
top_place_2,2026-12-25,86a6a6c,cgn_top,3_place,-0.065,-1.913,-0.016,,,4137.5,22034,80.7,Top flow uncommitted. scan_en left unbuffered with 7285 SE pins over the slew limit.
top_place_3,2026-12-25,86a6a6c,cgn_top,3_place,-0.057,-1.665,-0.016,,,4252.2,22309,80.8,Top flow uncommitted. Bank views written again. scan_en tree built. All 32 misses in cgn_log_writer from log_bvalid. Floorplan check fails on 7020 clk flops for 7 chains.
top_place_4,2026-12-25,86a6a6c,cgn_top,3_place (fence run stopped in global placement),-0.057,-1.665,-0.016,,,4252.2,22309,80.8,Writer strip regions outside the flow. Inclusive region ignored by the placer. Fence diverged (GPL-0305). Net weight 5 left the slack unchanged.
bank_queue_depth_2,2026-12-25,86a6a6c,cgn_bank,1_synth,,,,,,2469.7,17761,,EVENT_QUEUE_DEPTH 8 16 32 give 17073 17761 19000 cells. Bank RTL uncommitted (sha256 e2d555d53153).
top_place_5,2026-12-25,86a6a6c,cgn_top,3_place,-0.029,-0.759,-0.016,,,4256.7,22510,80.8,Top flow and spine RTL uncommitted (netlist sha256 e6bab601e67f). Bank views from the placed bank. 32 misses in cgn_log_writer from log_bresp and log_bvalid. One 8.7 ps slew miss. Floorplan check fails on 7022 clk flops for 7 chains.
bank_place_4,2026-12-25,86a6a6c,cgn_bank,3_place,0.000,0.000,-0.012,0,,2762.6,17590,50.0,Bank RTL uncommitted (sha256 e2d555d53153). Outline resized to 120.96 x 241.92 um after the RTL shrank (47.4% on the old one). Setup slack +0.110 ns slow and +0.161 ns fast with ideal clocks.
bank_place_5,2026-12-25,ebcb13f,cgn_bank,3_place,0.000,0.000,-0.012,,,3035.0,18710,51.0,EVENT_QUEUE_DEPTH 32 and six scan chains a bank. Setup slack +0.096 ns slow and +0.169 ns fast with ideal clocks. SLVT 9.0%.
top_place_6,2026-12-25,ebcb13f,cgn_top,3_place,-0.006,-0.006,-0.012,,,4229.5,22612,80.5,AW address of the log writer loaded whenever no AW is pending: the 32 misses from log_bresp and log_bvalid are gone. Worst path rst_n to the writer's aw_valid. Floorplan check 24 passed.
bank_route_1,2026-12-25,0228e76,cgn_bank,6_final (sign-off failed),0.000,0.000,0.000,0,4,3579.1,24730,52.8,Back-end flow uncommitted. Mean clock insertion 248 ps slow. 4 M4 spacing markers where the stacked SRAMs abut. Sign-off fails clocks (port skew 72 ps) and ir (22.7% and 28.6% from bumps alone) and routing.
top_route_1,2026-12-25,2fd9591,cgn_top,6_final,-0.061,-0.208,-0.009,0,1,5346.9,35295,81.2,Top CTS to GDS flow uncommitted. Routed bank views of 21:44 (rewritten at 22:12 after the tree). clk insertion 639 ps and skew 120 ps. About 9400 hold buffers. 66 slew misses. One M4 spacing marker at the FIFO macros' abutment. Utilisation before fill.
bank_route_2,2026-12-26,9799343,cgn_bank,6_final (sign-off open),0.000,0.000,0.000,0,0,3852.8,28420,53.8,Rebuilt from synthesis with macro gaps and ungated chain ends; ungated register tree delayed to the gated mean (port skew 72 to 16 ps); hold margin 25 ps (8000 hold buffers). Sign-off OPEN: 25 passed; ir 1.36% at the bitmap SRAM and 7 pins at FF 4 ps over the slew limit.
top_route_2,2026-12-26,9799343,cgn_top,6_final (sign-off fail),-0.193,-0.605,-0.013,0,0,5335.7,34963,81.2,Rebuilt on the bank_route_2 views with port buffers and the FIFO gap; no router marker. Setup -193 ps from log_bresp into the writer's issue; hold -13 ps at FF; lite_clk pin slew 134 ps; 39 slew misses in the north pin band; IR 15.8% at 100 um bumps. Gatesim failed on a bench race (fixed in 1be333f).
top_route_3,2026-12-26,fd31b2b,cgn_top,6_final (sign-off fail),-0.040,-0.225,-0.024,0,0,5318.4,34922,81.2,Log writer's error term joined in a kit AND2 cell: functional setup met (worst -40 ps on scan ports in the functional mode; was -193 ps). Hold -24 ps at FF on 80 endpoints and -42 ps at SS; bank clock pins 25 ps later once routed; lite_clk pin slew 163 ps; 38 slew misses; IR 16.4% at 100 um bumps.
top_eco_1,2026-12-26,b65616f,cgn_top,5_2_eco (not signed off),-0.017,-0.039,-0.006,0,0,5383.0,35808,81.2,Hold repair on the routed top_route_3 with every signal net routed again: 886 new cells; hold -47 to -6 ps and setup -46 to -17 ps on the flow's extraction. An earlier try that rerouted only the touched nets crashed the router. Not through fill GDS or sign-off.
bank_route_3,2026-12-26,aeee464,cgn_bank,"6_final (drop, slew, slack, clocks and DRC checks)",-0.020,-0.024,0.000,0,0,3890.9,29550,53.9,"M5 0.216 um and M6 0.576 um straps: drop 0.84% (was 1.36%); fanout limit 20 cleared the slew misses but strung fanout buffers five deep on init_active (setup -20 ps); limit set to 40 for the next run. Built from the working tree before aeee464, whose restitch, hold margin and repair after routing it did not have."
bank_route_4,2026-12-26,2817444,cgn_bank,6_final (not signed off),-0.048,-0.284,-0.009,0,0,3427.4,23224,52.3,"Chains restitched on the tree and a 10 ps tree margin: 698 hold buffers at the tree (was 8,000). The repair after routing (15 ps on extracted wires, every net routed again) took hold -17 to -9 ps and setup +18 to -47 ps; dropped from the finish path."
bank_route_5,2026-12-26,f6cc93c,cgn_bank,6_final (sign-off fail),0.009,0.000,0.000,0,0,3477.5,23945,52.4,"Restitched chains, 20 ps tree margin, finish from the routed database: 27 sign-off checks passed (setup +8.6 ps, hold +7.4 ps, drop within 1%); failed on 886 SE pins at 438 ps behind 40-load fanout buffers, and on the record of the earlier figures."
bank_route_6,2026-12-26,74c5747,cgn_bank,6_final (electrical and slack checks),-0.004,-0.009,0.000,0,0,3520.1,24081,52.5,bank_route_5 tree through global route again with scan_en repaired there: slew misses gone; setup -4.4 ps on two hairpin clock gate enables. Stages run by hand with the Makefile's settings.
top_route_4,2026-12-26,6362083,cgn_top,6_final (sign-off fail),-0.064,-1.059,-0.002,0,5076,5510.2,35267,81.3,"Scan port flops, 40 um bumps and a grid sized for the drop (0.91%, but without the banks' power), 80 um wire limit (no slew miss), restitched chains (299 hold buffers at the tree), repair after routing at 20 ps (2,721 buffers; setup -38 to -64 ps on lite_clk to clk paths). DRC markers from the bank_route_4 bank; equiv and rtl needed the bank scan inputs held. Built from the working tree, with the tree stage's restitch committed later in e7eb890."
top_route_5,2026-12-26,e7eb890,cgn_top,5_1_grt (congestion),,,,149,,5322.1,32057,80.9,"Trunk to a central tap, matched bank branches and slice trees, lite_clk leaves by their registers, on the top_route_4 placement: bank pins 229 ps and spine mean 479 ps at the tree; global route overflowed (149, M4 and M6) with double-width clock nets under the denser M7 grid. Stage reverted in d25f20c."
release_1_0_bank,2026-12-26,e48d7d2,cgn_bank,6_final (sign-off fail),0.000,0.000,-0.001,0,0,3538.6,24348,52.7,"make signoff from a clean checkout (built from 2c3b1e6, signed off at e48d7d2): 26 checks passed; hold -1.1 ps at a port register, 2 SRAM clock buffer inputs at 350 ps. Setup +27.7 ps, drop 0.72%."
release_1_0_top,2026-12-26,e48d7d2,cgn_top,6_final (sign-off fail),-0.118,-2.767,-0.017,0,5414,5790.5,39094,81.5,"Same run: 24 checks passed, drop 0.94% at 247 mW with 40 um bumps; setup -118 ps on lite_clk to clk register port paths after the repair after routing rerouted every net; hold -17 ps FF; M4.W.3 markers from the bank's M5 via stacks; clock pin slew 105 ps; port skew 53 ps; 8 pins at 381 ps. Flat clk 658 ps and 171 ps."
top_v6,2026-12-26,2c7a70d,cgn_top,5_1_grt (stopped),,,,,,,,,"Sink clusters of at most 40 um on the release bank views: tree insertion 728 ps and skew 179 ps against 646 and 99; a 25 ps hold margin at global route found 9,128 endpoints. Stopped."
top_eco_1,2026-12-26,ea71b51,cgn_top,5_2_eco (crash),-0.038,-0.138,-0.013,,,,,,"Incremental repair after routing on top_route_4: 424 instances and 830 nets changed; the router found 5,753 nets with pins outside their guides and crashed (checkConnectivity on scan_in[33]). Finish now reads the routed database."
register_capture_1,2026-12-26,bca97a8,cgn_top,bench,,,,,,,,,"Register file takes the request into clk registers. resets failed twice (generator stream timing, then the bench log AW check after a core reset, which the committed RTL also fails with a wait of 44 or 47 cycles); bench corrected, 16 of 16 runs and mutants pass."
bank_route_7,2026-12-26,2c7a70d,cgn_bank,6_final (sign-off fail on pending rows),0.022,0.000,0.006,0,0,3589.0,25002,52.9,"SRAM clock buffers bounded to 100 ps of estimated slew, hold margin 25 ps: 27 checks passed, failing only two pending rows with no miss. M4.W.3 cause found in the SRAM bar vias (10,848 edges in the bank GDS)."
top_route_6,2026-12-26,51ce006,cgn_top,5_1_grt (stopped),-0.055,-0.677,-0.009,,,5248.7,31986,81.1,"Tree builder tree with leaf splits and port register delays on the register-capture RTL: insertion 680 ps and skew 231 ps at the tree stage, 3,855 hold buffers. Stopped for the subtree balance."
bank_route_8,2026-12-26,0c4463a,cgn_bank,6_final (SIGNOFF PASS),0.015,0.000,0.007,0,0,3631.3,25606,53.0,"SRAM bar vias swapped for one-cut stack vias, tree balanced by subtree: SIGNOFF PASS with 28 checks, clock skew 69.7 ps, drop 0.73%."
top_route_7,2026-12-26,0c4463a,cgn_top,6_final (sign-off open),-0.033,-0.102,-0.011,0,0,5366.4,33154,81.2,"Balanced tree on bank_route_8: DRC clean, port skew 41 ps, pin slew met; setup -33 ps (lite_reset_held_n into clock gate enables), hold -11 ps FF and -13 ps SS, 6 clock pins at 78.6 ps. Flat clk 615.1 ps and 99.9 ps."
top_route_8,2026-12-26,0580e10,cgn_top,5_1_grt (stopped),-0.030,-0.122,-0.013,,,5127.8,30328,81.0,"Cut halves checked again at 90 um, global route margins 30 ps setup and 20 ps hold plus 20 ps on the data inputs: tree insertion 619 ps and skew 100 ps; hold repair found 7,412 endpoints and was stopped after 1,070 iterations."
top_route_9,2026-12-26,9017f90,cgn_top,6_final (sign-off fail),-0.027,-0.051,-0.005,0,0,5354.8,32991,81.2,"Branch flow: cut halves, two-flop balance, 30 ps setup margin and input hold margin at global route: setup -27 ps (register decode), hold -14 ps SS and -5 ps FF on 47, 2 clock pins at 81 ps, tree 619 ps and 100 ps. Not merged."
flow_merge_1,2026-12-26,87807ed,cgn_bank,5_1_grt (stage reruns),0.000,0.000,0.000,,,3631.3,25606,53.0,"Placement, its repair, the tree and global route run by the common scripts, each from the bank_route_8 build's input: figures, reports, logs and databases identical."
flow_merge_1,2026-12-26,87807ed,cgn_top,5_1_grt (stage reruns),0.000,0.000,0.000,,,5365.4,33154,81.2,"The same from the top_route_7 build: identical, apart from the 3_place database, whose mirroring (11,272 or 11,273 instances) varies between runs once the interpreter's memory differs from the old script's; its figures and reports are identical."
top_eco_2,2026-12-26,8b3146d,cgn_top,5_2_eco,0.009,0.000,0.005,,0,5383.0,33394,81.2,"Repair after routing on top_route_7: 19 Vt swaps took setup from -33 to +9 ps, 237 hold buffers routed again on the kept guides gave +8 ps SS and +5 ps FF hold, three clock leaf cuts. Sign-off of its GDS: slack and electrical pass, 2 clock pins at 72 ps; the cuts were then repeated until no flop is 50 um from its driver."
flat_budgets_1,2026-12-26,1ff7171,both,flat timing,-0.033,-0.102,-0.011,,,,,,"Flat timing of top_route_7 with the port budgets at the registers of the top sign-off: hold at FF -10.7 ps on 56 endpoints (was -25.4 ps on 166), as at the top."
release_2,2026-12-26,5340c11,cgn_bank,6_final (SIGNOFF PASS),0.015,0.000,0.007,0,0,3631.3,25606,53.0,"Release 1.0 from a clean checkout: the same figures as bank_route_8, stage by stage; 28 checks passed. A first sign-off failed LVS on two M2 patches that the repair stage dropped by writing back an extracted database."
release_2,2026-12-26,5340c11,cgn_top,6_final (SIGNOFF PASS),0.002,0.000,0.006,0,0,5381.0,33376,81.2,"Release 1.0: setup +1.6 ps and hold +5.6 ps at sign-off after the repair after routing (19 Vt swaps, 4 clock cuts, 199 hold buffers), clock pin slew 56.8 ps; flat timing passes, flat clk 611.7 ps and 112.8 ps."
top_eco_3,2026-12-27,fd61825,cgn_top,6_final (not signed off),0.005,0.000,0.000,0,,5391.0,33503,81.2,"Clean build with a clock step after routing that is not in the flow (SLVT on the bank branch, BUFx2 ahead of the FIFO macros): bank pins 15 ps earlier, FIFO macros 9 to 14 ps later, but the other placement outcome routed the spine's latest flop to 609.3 ps; hold at SS -0.01 ps. Stopped in the bank's sign-off."
release_3,2026-12-27,fd61825,cgn_bank,6_final (SIGNOFF PASS),0.015,0.000,0.007,0,0,3631.3,25606,53.0,"Release 1.0: one uninterrupted make signoff of a clean checkout; the same cell counts and slack as release_2 at every stage; 28 checks passed."
release_3,2026-12-27,fd61825,cgn_top,6_final (SIGNOFF PASS),0.002,0.000,0.006,0,0,5381.0,33376,81.2,"Release 1.0: setup +1.6 ps and hold +5.6 ps at sign-off, 29 checks passed; flat timing passes, flat clk 611.7 ps and 112.8 ps."
bank_tree_1,2026-12-27,not in the flow,cgn_bank,5_1_grt,0.000,0.000,0.000,0,,3615.2,25391,53.0,"Tree stage and global route from the release build's placed bank: the SRAMs on a clock tree of their own from the port. Sinks span 32.6 ps at the tree stage and 43.1 ps at global route (SS late) against 79.9 and 90.2; 4,884 hold buffers against 5,064; setup +16 ps, hold FF +10 ps. Not routed or signed off."
top_clock_1,2026-12-27,c815594,cgn_top,5_1_grt,-0.002,-0.002,0.000,0,,5381.2,32172,81.2,"Own clock distribution from the release placement (trial 6): bank pins 248 ps, flat estimate 551 ps and 89 ps at the tree stage, 576.5 ps and 103.3 ps on global routes; 2,104 hold buffers at the tree stage against 2,498, 350 of them in the FIFO strip; global route without overflow. Trial 1 overflowed by 1,368 in the FIFO strip (3,006 hold buffers there)."
top_clock_2,2026-12-27,2b78300,cgn_top,6_final (not signed off),-0.006,-0.006,0.000,0,0,5409.5,32492,81.2,"Repair after routing with the clock balance on extracted parasitics, on the routed trial 6 of top_clock_1: 168 leaves delayed by one BUFx4; flat clk 567.7 ps and 94.7 ps (pass), lite_clk 541.3 ps and 16.9 ps; setup -5.7 ps on rst_n into the lite read data gate enable. Bank of release_3."
release_4,2026-12-27,a2785fd,cgn_bank,6_final (SIGNOFF PASS),0.015,0.000,0.007,0,0,3631.3,25606,53.0,"Release 1.1 candidate from a clean checkout: the same cell counts and slack as release_3 at every stage; 27 checks passed, the lock check N/A in that clone."
release_4,2026-12-27,a2785fd,cgn_top,6_final (SIGNOFF FAIL),-0.001,-0.001,-0.002,0,0,5407.5,32540,81.2,"Release 1.1 candidate with the top's own clock distribution: flat clk 563.6 ps (pass) and 110.0 ps (fail), lite_clk 540.8 and 16.8 ps; sign-off failed slack (setup -1.2 ps, hold -1.5 ps at FF, one endpoint each) and clock pin slew (73.9 ps on 8 pins); 26 checks passed. Not released."
top_eco_4,2026-12-27,bb3f9f8,cgn_top,6_final (sign-off slack and clocks only),0.009,0.000,0.004,0,0,5425.6,32695,81.2,"Repair after routing and finish rerun on release_4's routed top: clock cuts through twins of the driver, changed nets on placement estimates, one BUFx4 ahead of the lite_clk read data gate, Vt polish at the finish. Three trials: sign-off slack passed in each (setup +9.7, +9.6, +9.2 ps; hold +1.4, +3.7, +3.8 ps); clock pin slew 60.07 ps (1 pin) and 60.26 ps (2 pins) at TT in the first two, 56.9 ps in the third (leaf held by its wire halved, target 56 ps); flat clk 565.3 ps and 96.1 ps. Bank of release_4."
release_5,2026-12-27,fc9d9ec,cgn_bank,6_final (SIGNOFF PASS),0.015,0.000,0.007,0,0,3631.3,25606,53.0,"Release 1.1 from a clean checkout: the same cell counts and slack as release_3 and release_4 at every stage; 28 checks passed, the lock check included."
release_5,2026-12-27,fc9d9ec,cgn_top,6_final (SIGNOFF PASS),0.007,0.000,0.005,0,0,5419.3,32607,81.2,"Release 1.1: the top's own clock distribution, the clock balance after routing and the repair after routing of top_eco_4; 29 checks passed; flat clk 569.3 ps and 96.0 ps, lite_clk 570.2 and 45.3 ps, flat timing passes in both modes; clock pin slew 58.0 ps at TT; the placement outcome of release_3 (32,172 cells at global route)."
top_place_6,2026-12-27,6a24849,cgn_top,3_place,0.000,0.000,-0.012,,,4557.9,25297,80.7,"Mirroring for wire length in a fixed order in place of optimize_mirroring, whose net order follows the allocator's addresses: four placement repairs from release_5's stitched database at eight threads wrote the same database (11,273 cells mirrored), and the tree stage, global route and detailed route that followed were those of release_5 byte for byte."
top_clock_3,2026-12-27,121025a,cgn_top,5_2_eco (stopped),-0.036,-0.180,-0.010,0,,5385.7,32214,81.2,"lite_clk from a tap beside clk's (trunk, spine nodes, leaves by the tree builder) in place of the 15-buffer chain: +7 and +3 ps against clk at SS and FF at the tree stage, but 19 ps ahead of clk at SS once routed, so the clk to lite_clk crossings from rst_n missed setup by up to 51.6 ps after the Vt pass. Figures before the repair after routing; stopped there. Not in the flow."
release_6,2026-12-27,6a24849,cgn_bank,6_final (SIGNOFF PASS),0.015,0.000,0.007,0,0,3631.3,25606,53.0,"Release 1.2 from a clean checkout: the bank of every release build; 28 checks passed, the lock check included."
release_6,2026-12-27,6a24849,cgn_top,6_final (SIGNOFF PASS),0.009,0.000,0.004,0,0,5419.3,32610,81.2,"Release 1.2: mirroring in a fixed order (top_place_6) and the halving of wire-held clock leaves (top_eco_4); tree stage, global route and detailed route as in release_5 byte for byte; 29 checks passed; flat clk 567.9 ps and 95.5 ps, lite_clk 568.7 and 45.2 ps; clock pin slew 55.7 ps at TT."
release_7,2026-12-27,8cfa661,cgn_bank,6_final (SIGNOFF PASS by hand),0.015,0.000,0.006,0,0,3615.2,25391,53.0,"The bank's SRAMs on trunks of their own from its clock port: clock skew 41.0 ps at sign-off against 69.7 ps, insertion 261.6 ps; 29 checks passed in a sign-off run by hand on the build's bank."
release_7,2026-12-27,8cfa661,cgn_top,5_1_grt (GRT-0232),-0.024,-0.049,-0.010,0,,5163.1,29692,81.1,"Top with the new bank and the FIFO lead rule: flat estimate 519.2 ps and 74.4 ps at the tree stage; the incremental global route after the repair stopped on two M4 gcells one track over beside the north port pins. Figures before the repair."
release_8,2026-12-27,150a1da,cgn_bank,(stopped in the bank flow),,,,,,,,,"Overflow allowed in the incremental global route; stopped once a session by hand on release_7's tree database showed that the estimate then finds no routes (EST-0005)."
release_9,2026-12-27,d21c26f,cgn_bank,(stopped in the bank flow),,,,,,,,,"A full reroute with overflow allowed where the incremental route stops; stopped once the session by hand (trialD) left one M4 gcell over and the estimate stopped again (EST-0005)."
top_eco_5,2026-12-27,d26df90,cgn_top,6_final (sign-off slack and clocks only),0.007,0.000,0.002,0,0,5423.6,32794,81.2,"Repair after routing and finish on trialE's routed top (release_10's commit, bank with SRAM trunks): a clock gate whose enable misses setup and whose registers span too much for a delay takes its SLVT twin (5 gates). Sign-off slack and clocks pass: setup +6.6 ps, hold +1.7 ps at FF. Not in a clean build."
release_10,2026-12-27,f454ac4,cgn_bank,6_final (SIGNOFF PASS),0.015,0.000,0.006,0,0,3615.2,25391,53.0,"The bank's SRAM trunks in a clean build: the bank of release_7; clock skew 41.0 ps at sign-off; 28 checks passed, the lock check included."
release_10,2026-12-27,f454ac4,cgn_top,6_final (SIGNOFF FAIL),-0.000,-0.000,0.003,0,0,5423.6,32794,81.2,"Top around the new bank, rerouted at 0.22 where the incremental global route stopped: setup -2.4 ps at sign-off on log_wready into the log writer's data clock gate enable, 28 checks passed; flat clk 558.8 ps and 92.7 ps, lite_clk 539.7 and 16.8 ps. Tree, global route and detailed route as in its trial (trialE) byte for byte. Not released."
top_clock_4,2026-12-27,2337e81,cgn_top,4_1_tree (stopped),-0.049,-0.332,-0.072,,,4938.9,26836,80.9,"lite_clk trunk from the tap region with a lag of 30 ps after clk's mean at SS: the tree builder balanced lite_clk's gated registers against its ungated ones no longer, and they spread over 54.8 ps. Stopped in the tree stage."
top_clock_5,2026-12-27,64a8e0e,cgn_top,6_final (sign-off slack and clocks only),0.007,0.000,0.003,0,0,5431.2,32877,81.2,"lite_clk trunk with its ungated registers balanced to the gated mean (lite_clk registers 3.9 ps at the tree stage) and the lag trimmed after routing (53.1 ps routed, one pin buffer out, 27.1 ps). Sign-off slack and clocks pass: setup +6.6 ps, hold +3.4 ps at FF; flat lite_clk 568.0 ps and 35.0 ps, clk 545.2 ps and 94.2 ps."
release_11,2026-12-27,77d640c,cgn_bank,6_final (SIGNOFF PASS),0.015,0.000,0.006,0,0,3615.2,25391,53.0,"The bank's SRAM trunks from a clean checkout, the bank of release_10: clock skew 41.0 ps at 261.6 ps of insertion; 28 checks passed, the lock check included."
release_11,2026-12-27,77d640c,cgn_top,6_final (SIGNOFF PASS; make signoff status 2),0.007,0.000,0.002,0,0,5424.6,32817,81.2,"Top with SLVT clock gates where an enable misses setup (five gates), the databases of release_10 to detailed routing byte for byte: 29 checks passed; flat clk 560.6 ps and 95.0 ps, lite_clk 538.1 and 16.3 ps; own checks 5 of 5. The scan flush could not build the top netlist (no test model of the SLVT gate), so the build is not a release."
release_12,2026-12-28,c30a745,cgn_bank,6_final (SIGNOFF PASS),0.015,0.000,0.006,0,0,3615.2,25391,53.0,"Release 1.3 from a clean checkout: the bank of release_11 (the same views), clock skew 41.0 ps at 261.6 ps of insertion; 28 checks passed, the lock check included."
release_12,2026-12-28,c30a745,cgn_top,6_final (SIGNOFF PASS),0.007,0.000,0.003,0,0,5432.2,32900,81.2,"Release 1.3: the bank's SRAM trunks and lite_clk's trunk to the tap region (top_clock_5's final database byte for byte); 29 checks passed; flat clk 545.2 ps and 94.2 ps, lite_clk 568.0 and 35.0 ps; own checks 5 of 5, scan flush 46 of 46, four-state 2 of 2; the hand-off manifest carries sign-off's figures."
bank_hold_1,2026-12-28,51b2402,cgn_bank,5_1_grt,0.000,0.000,-0.009,0,,3609.7,23916,52.9,"The kit's HB delay cells for hold repair at release 1.3's 25 ps margin: 3,472 HB4xp67 hold cells at global route against 4,955 BUFx2; the scan_in paths stayed 9.4 ps short at FF, where a HB4xp67 costs more than their 88 ps of setup."
bank_hold_2,2026-12-28,51b2402,cgn_bank,5_1_grt,0.000,0.000,-0.009,0,,3304.3,20939,51.9,"As bank_hold_1 with a 12 ps hold margin before routing: 506 hold cells at global route; the scan_in paths still short, fixed by a second pass with BUFx2."
bank_hold_3,2026-12-28,728dc37,cgn_bank,6_final (sign-off slack and clocks only),0.000,0.000,0.000,0,0,3314.3,21059,51.9,"Delay cells at 12 ps with the BUFx2 second pass: 627 hold cells after routing (533 HB4xp67, 94 BUFx2) against 4,955; sign-off setup +15.4 ps, hold +7.5 ps at FF, clock skew 41.7 ps, port skew 19.9 ps."
top_hold_1,2026-12-28,728dc37,cgn_top,5_1_grt (stopped),-0.076,-1.223,0.000,0,,5385.3,30906,81.2,"Delay cells at the top's old margins with release 1.3's bank views: 3,423 hold cells at global route against 4,776; the shift-mode pass put HB4xp67 on rst_n and log_bresp[0], -91.4 ps of functional setup into the lite_clk read data gate."
release_13,2026-12-28,6a2f805,cgn_bank,1_synth (failed),,,,,,,,,"make signoff stopped in the bank's synthesis: the hold repair's edit had cut the library settings' tie, buffer, tap and site names (can't read buffer_cell)."
top_hold_2,2026-12-28,6de15d1,cgn_top,6_final (stage figures),-0.005,-0.005,0.009,0,0,5243.9,29518,81.1,"The top's scan steps repaired to 6 ps before routing and 10 ps after, BUFx2 alone in shift-mode passes, release 1.3's bank views: 2,025 hold cells after routing against 5,393; the lite_clk read data gate's enable ended 5.1 ps short at SS with its SLVT twin alone."
top_eco_6,2026-12-28,3fcce8c,cgn_top,5_2_eco (by hand; release_12's routed database),0.008,0.000,-0.002,0,0,,,,"Routing again only the 871 nets that the repair changed, with the kept wires copied from the routed database: 0 violations after four passes in 16:51 at four threads; hold at FF -2.1 ps at u_registers.response_data[0] on the stage's extraction, cause open; not in the flow."
release_14,2026-12-28,6de15d1,cgn_top,5_route (stopped by hand),,,,,,,,,"Stopped in the top's detailed routing: top_hold_2 of the same commit had ended 5.1 ps short of setup on the lite_clk read data gate. Its bank matched bank_hold_3 and wrote the same global route database as release_15's."
top_hold_2,2026-12-28,2200890,cgn_top,6_final (sign-off slack and clocks only; repair after routing run again),0.002,0.000,0.008,0,0,5244.0,29519,81.1,"The same trial's repair after routing with the gate's SLVT twin and one BUFx4: sign-off setup +1.7 ps (rst_n into lite_clk), hold +7.6 ps at FF, clock skew 82.3 ps, port skew 38.7 ps."
top_hold_3,2026-12-28,2200890,cgn_top,6_final (sign-off slack and clocks only),0.006,0.000,0.003,0,0,5224.9,29327,81.1,"The top of release_15 from release_14's global route: 1,865 hold cells against 5,393; sign-off setup +5.9 ps, hold +3.1 ps at FF; its routed and final databases are release_15's byte for byte."
top_hold_4,2026-12-28,6a9c805,cgn_top,6_final (sign-off slack and clocks and the flat clock report only),0.008,0.000,0.007,0,0,5224.1,29319,81.1,"The far group's clock twin at the group's centre, from top_hold_3's routed database: flat clk skew 74.9 ps (102.7 ps before), insertion 549.1 ps; sign-off setup +7.8 ps, hold +7.1 ps at FF; 1,862 hold cells."
release_15,2026-12-28,2200890,cgn_bank,6_final (SIGNOFF PASS),0.015,0.000,0.007,0,0,3314.3,21059,51.9,"Release 1.4 candidate: the bank of release_14 byte for byte, 627 hold cells, 55.64 mW; 28 checks passed, the lock check included."
release_15,2026-12-28,2200890,cgn_top,6_final (SIGNOFF PASS; make signoff status 2),0.006,0.000,0.003,0,0,5225.9,29350,81.1,"29 checks passed, 247.01 mW, 1,865 hold cells; flat timing passed, scan flush 46 of 46, four-state 2 of 2, but the flat clk skew read 102.7 ps against 100 ps (u_registers.share_shift[0] behind a clock cut's buffer), so it is not a release."
release_16,2026-12-28,bc18933,cgn_bank,6_final (SIGNOFF PASS),0.015,0.000,0.007,0,0,3314.3,21059,51.9,"Release 1.4: the bank of release_15 byte for byte, 627 hold cells, 55.64 mW; 28 checks passed, the lock check included."
release_16,2026-12-28,bc18933,cgn_top,6_final (SIGNOFF PASS; make signoff status 0),0.008,0.000,0.007,0,0,5225.1,29342,81.1,"Release 1.4: 29 checks passed, 247.00 mW, 1,862 hold cells; flat timing passed (hold +4.7 ps at FF in both modes), flat clk 549.1 ps and 74.9 ps, scan flush 46 of 46, four-state 2 of 2."
bank_sram_1,2026-12-28,1ce0a45,cgn_bank,6_final (sign-off slack clocks and power only),0.017,0.000,0.008,0,0,3318.8,21091,51.9,"SRAM trunks with the first buffer kept at BUFx12: the late groups stayed late, so finding P's cause is withdrawn; 648 hold cells, skew 36.3 ps."
bank_sram_2,2026-12-28,655b094,cgn_bank,6_final (sign-off slack clocks and power only),0.022,0.000,0.009,0,0,3308.2,20985,51.9,"g_map[0..3] and u_bitmap aimed 30 ps before the flops' mean: SRAM input hold cells 143 to 69, bank 627 to 544; setup +22.1 ps, hold +8.5 ps, 55.65 mW; not in the flow."
top_eco_7,2026-12-28,520cfca,cgn_top,6_final (sign-off slack and clocks only),0.010,0.000,0.006,0,0,5224.1,29319,81.1,"Only the 380 nets that release 1.4's repair changed routed again, from release_16's routed top: clean in 5:34 against 16:54; sign-off setup +9.7 ps and hold +5.5 ps at FF against +7.8 and +7.1 ps; not in the flow."
bank_eco_1,2026-12-28,34fdba6,cgn_bank,6_final (sign-off slack clocks power DRC and LVS only),0.019,0.000,0.008,0,0,3308.2,20985,51.9,"The merged flow's changed-nets route on bank_sram_2's routed bank: 14 of 21,826 nets, clean in 3:58 against 14:56; setup +19.1 ps and hold +8.1 ps at FF against +22.1 and +8.5 ps; release_17's bank matched it byte for byte."
release_17,2026-12-28,34fdba6,cgn_top,6_final (SIGNOFF FAIL top on pin slew; bank PASS; make signoff status 2),0.013,0.000,0.000,0,0,5210.4,29224,81.1,"Not a release: 18 pins of one BUFx10 net at 329.9 ps at FF against 320 ps; flat clk skew 120.5 ps (418.9 to 539.4) with the routed trunk 42 ps faster than release_16's and share_shift late behind a repair twin; top hold +0.2 ps at FF; bank with the earlier SRAM clock passed (544 hold cells); a second top build of the commit matched byte for byte."
release_18,2026-12-28,44ab83a,cgn_top,6_final (SIGNOFF PASS; make signoff status 0),0.010,0.000,0.006,0,0,5225.1,29342,81.1,"Release 1.4.1: 29 checks passed, 247.00 mW, 1,862 hold cells; only the 380 nets that the repair changed routed again (5:18); flat timing passed (hold +5.5 ps at FF, +6.9 ps in shift), flat clk 549.6 ps and 76.0 ps, scan flush 46 of 46, four-state 2 of 2; bank and top to routing are release_16's byte for byte."
lookup_gate_1,2026-12-28,25c23f3,cgn_top,6_final ECO (SIGNOFF FAIL on frozen except list and record; frozen alone then passed),0.009,0.000,0.005,0,0,5229.9,29398,81.1,"Trial of release 1.5's ECO on release_18's final top: 52 AND2 gates and 4 enable buffers, 168 fill cells displaced, 85 nets routed again clean in about 6 minutes; power 246.990 mW against 246.996; index pin toggles 0.446 to 0.129 a cycle; setup +9.3 ps (trunk coupling to one new wire moved every clk sink 1.2 ps); without the enable buffers bank 2's valid read 346.7 ps of slew."
release_19,2026-12-29,29a4871,cgn_top,6_final ECO (SIGNOFF PASS at three levels; make signoff error on own scripts),0.009,0.000,0.005,0,0,5229.9,29398,81.1,"Release 1.5: cgn_bank 28, cgn_top 29 and cgn_top_eco1 30 checks passed, frozen and equivalence included; base rebuilt byte for byte and the ECO'd top matched lookup_gate_1; 246.990 mW; Vt mix and IR drop of the top could not run (empty make variable, fixed after), and the four-state copy failed the SRAM enables (held_row, pending)."
release_20,2026-12-29,8da6538,cgn_top,6_final ECO (SIGNOFF PASS at three levels; make signoff error on the four-state copy only),0.009,0.000,0.005,0,0,5229.9,29398,81.1,"Release 1.5: cgn_bank 28, cgn_top 29 and cgn_top_eco1 30 checks passed, lock, frozen and equivalence included; own scripts 5 of 5 (Vt mix 5.5% SLVT, IR drop 1.20% of the 2.0% share), flat timing and clocks passed, scan flush 46 of 46, released four-state check 2 of 2; the copy that watches the bank pins failed the mapping macros' enables from held_row (pending); every database as release_19's, GDS equal but date stamps; 246.990 mW."
spare_grid_1,2026-12-29,0d774f6,cgn_bank and cgn_top,3_1_global_place (trials on release_20's floorplans),,,,,,68.9 and 97.7 (spares),595 and 871 (spares),51.0,"Spare grid trials: bank 35 groups of 17 (2.82%, largest distance 19.66 um); top first 114 groups of 17 (7.2%, stopped), then in the spine column 78 and 82, and the column pattern at 28 um 67 groups of 13 (3.25% of placed); a tied spare clock pin is unclocked to check_setup; a tie net named as its TIELO broke sign-off's netlist reading, renamed; structure and equiv then passed on a copy of release_20's bank."
trunk_route_1,2026-12-29,0d774f6,cgn_bank and cgn_top,5_2_eco bank / 5_1_grt top (trials on release_20's trees),0.002,0.000,0.006,0,0,5263.9,29672,81.1,"Trunk rule on release_20's tree: M5 and M6 kept setup and hold after repair, bank pins within 1 ps, log FIFO 20 ps later and 382 more hold buffers at the top's global route stage (the clock layer range holds every non-leaf clock net); M4 and M5 put lite_clk 107 ps after clk's mean; bank routed and repaired clean with the rule, two SRAM trunk nets off the pair (35.9 um on M3)."
release_21,2026-12-29,0d774f6,cgn_bank,4_cts (stopped: ODB-0370 on a dont_touch spare flop),,,,,,3057.4,19338,51.0,"Release 2.0 candidate; the tree builder could not move the clock pins of the dont_touch spare flops; fixed in 26d3468 (spare flops on the nearest ungated leaf after the tree)."
park_gate_1,2026-12-30,6628b93,cgn_top,5_route (stopped),-0.036,-0.058,0.006,,,5580.3,31428,81.3,"Trial of the log mends: the park register clock gate took log_wready 500 ps into the cycle at a gate 300 ps into the tree (-35.9 ps at global route); the park register now loads through its own enable. Flat clk estimate 560.8/114.8 ps, set by two flops on a leaf split, not seen after routing."
release_22,2026-12-30,f00bbbb,cgn_top,5_2_eco (finish stage stopped: segmentation fault in the timing polish),-0.047,-1.804,0.008,0,0,5630.2,31717,81.4,"Log and bank repairs laid out: bank finished (21,237 cells, setup +29 ps, hold +9 ps at FF in the flow); top routed clean, then rst_n into lite_clk read data -47.2 ps after the hold pass of the repair (three HB4, lite_clk lag 54.3 ps after routing) and log_wready into the 512-flop park register -23.4 ps; no sign-off ran."
lite_trunk_1,2026-12-30,58aeb38,cgn_top,5_2_eco (rerun on release_22 5_route),-0.025,-1.674,0.009,0,0,5629.5,31710,81.4,"Trial on release_22's routed top: lite_clk trunk to SLVT past the lag ceiling (54.3 to 45.9 ps with one swap) and -setup_margin 20 on the functional hold pass; rst_n into the lite_clk read data gate still -25.1 ps after an HB4 from the hold pass; not in the flow."
park_enable_1,2026-12-30,58aeb38,cgn_top,5_2_eco (stopped: the repair's detailed route left 251 violations after four passes),0.001,0.000,-0.003,0,251,5677.8,32613,81.4,"Park register enable cut to !parked || read_taken: log_wready paths +0.8 ps before the repair (release_22: -23 ps), lite_clk lag 40.0 ps, flat clk estimate 505.7/83.2 ps; the repair's incremental route stopped on DRT-1231 and then kept 251 violations (shorts beside port pins in both pin bands)."
release_23,2026-12-30,4f49a65,cgn_bank,5_2_eco (stopped by hand),,,,,,,,,"make signoff of the head with the park enable cut; stopped at the bank's repair stage once park_enable_1, with the same top inputs, had stopped in the top's repair route."
polish_1,2026-12-30,a9176b1,cgn_top,6_final (finish stage on release_22's repaired top),-0.023,-1.604,0.008,0,0,5630.2,31717,97.1,"Timing polish reads each path's pins as names before any swap: the finish stage ran to the end (release_22 stopped there with a segmentation fault), 12 setup swaps, rst_n into lite_rdata -47.2 to +3.4 ps, worst log_wready into u_log.u_fifo.park[381] -23 ps; no sign-off."
release_24,2026-12-30,42112a0,cgn_bank and cgn_top,5_1_grt top (stopped by hand),,,,,,,,,"make signoff of the head with the full route fallback kept on the old guides; bank finished as in release_22 (21,237 cells, setup +29 ps, hold +9 ps at FF); stopped at the top's global route since its repair would meet trial 1 of eco_route_1."
release_25,2026-12-30,efb48fd,cgn_bank and cgn_top,5_2_eco top (stopped: the full route in the repair's session kept 251 violations),0.001,0.000,-0.003,0,251,5677.8,32613,81.4,"make signoff of the head; bank finished as in release_22; the top matched park_enable_1 to the repair; its full route after a new global route in the same session ended with the same 251 violations (eco_route_1 trial 3)."
eco_route_1,2026-12-30,32f78c6,cgn_top,5_2_eco (trials on release_25's routed top),-0.008,-0.019,0.010,0,0,5702.5,32853,81.4,"Route after the repair: in the session of a router stopped by DRT-1231 every later run kept 251 violations; a new session routed clean. A full route there cost setup -31.6 ps and hold at FF -21.6 ps (trial 4); clearing the named net and routing incrementally in a new session gave 0 violations in 5.8 min, setup -7.9 ps (rst_n into lite_rdata), hold at FF +10.1 ps (trial 5), now in the flow."
release_26,2026-12-30,47cfb21,cgn_bank and cgn_top,5_2_eco top (stopped: segmentation fault in est::computeAverageCutResistance),-0.054,-1.619,-0.001,0,0,5714.9,32414,81.4,"make signoff of the head with the packer's clear record and timeout mends: bank finished as in release_22; top routed clean (setup -54 ps, hold -1 ps at FF before the repair, lite_clk lag 60.0 ps trimmed to 33.7 ps); the first placement estimate after the slew passes crashed, also in nine reruns by hand with one change each; not signed off."
eco_estimate_1,2026-12-30,2237a82,cgn_top,6_final (repair and finish stages on release_26's routed top),-0.006,-0.037,0.007,0,0,5731.3,32567,97.1,"The repair after routing opens and closes the resizer's incremental guard before its first estimate of a changed net; the estimator's block was unset in release_26 (null pointer in computeAverageCutResistance, read under gdb). The stage then ran to the end: 0 router violations, setup -6 ps at SS (log_wready into u_log.u_fifo.park), hold +7 ps at FF; the finish stage kept setup at -6 ps; no sign-off (runs/release_26.rst)."
release_27,2026-12-30,93f3d24,cgn_bank and cgn_top,signoff (SIGNOFF FAIL at both levels),-0.011,-0.014,0.004,0,0,6334.1,35893,97.1,"make signoff of the head with the clear-record drop, the packer's timeout gate, the log FIFO's two park registers and the repair stage's estimator guard: bank as in release_22 but mutants 25 of 30 (a fifth survivor, write_blocked bit 6, no longer reached by flood; not traced); top +3,200 cells, routed clean, repair -38 to -11 ps and hold +7 ps at FF; sign-off failed setup -10.7 ps (log_wready into the W data gate ENA) and port skew 55.4 ps (a clock slew twin); flat clk skew 103.9 ps; not a release."
trial_28,2026-12-31,b473e2b,cgn_top,6_final and sign-off timing groups (release_27's bank),0.000,0.000,0.000,0,,6301.7,35480,97.1,"The head's log_wready kit gates and eight W data clock gates, with the port register threshold at 20 ps, on a top built from synthesis to GDS against release_27's bank: global route +6 ps after repair (-6.8 ps on the W data gates with one shared take gate, first try), repair after routing -28 to +10 ps; signoff --only corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions passed (setup +10.7 ps at SS, hold +9.0 ps at FF, port skew 37.7 ps)."
release_28,2026-12-31,5a5233e,cgn_bank and cgn_top,signoff (SIGNOFF PASS at both levels; own flat clock report failed),0.000,0.000,0.000,0,0,6302.7,35503,97.1,"make signoff of the head with the log_wready kit gates, eight W data clock gates, the 20 ps port register threshold and the bench's closing phase: bank mutants 26 of 30 (flood catches the write_blocked mutant), top setup +10.7 ps at SS, hold +9.0 ps at FF, port skew 37.7 ps; flat timing passed; flat clk skew 107.3 ps, lite_clk insertion 651.8 ps and skew 119.3 ps failed, so not signed off and not a release."
tree_29,2026-12-31,8bd74b9,cgn_top,4_cts (six tree-stage variants),0.000,0.000,0.000,,,6182.1,34512,81.7,"Figures of the first variant. Tree-stage trials of the lite_clk and response_clk leaves on the RTL before the lead beat: the flow of release_28 read lite_clk 514 to 627 ps (111.9 ps skew) with the lite_rdata leaves legalised 135 to 167 um from their registers; leaves moved to their sinks' median and SLVT swaps on the latest lite_clk path and the trunk, estimated after each swap, read 493 to 598 ps (104.0 ps skew); clock gates at their registers' median took clk's mean from 456 to 536 ps and were dropped."
trial_29,2026-12-31,8bd74b9,cgn_top,6_final (no sign-off),-0.006,-0.006,0.000,0,,6276.4,35234,97.1,"Leaf move by the mean and the repair after routing with bank branch delay and lite trunk SLVT, against a bank of 8bd74b9: the repair gave each bank branch one BUFx4 and took the flow's flat clk skew estimate from 116.4 to 84.6 ps; lite_clk 618.6 ps insertion and 105.9 ps skew; setup -27.7 ps after the repair (rst_n to lite_rdata[12] through 130 ps of hold cells) and -6.0 ps at the finish."
release_29,2026-12-31,7a4c879,cgn_bank and cgn_top,4_cts of the top (stopped),,,,,,5575.3,31330,81.3,"make signoff of the lead beat and the clock changes: the bank repeated its layout; the top's tree stage stopped with EST-0104 after lite_clk SLVT swaps that read arrivals without estimating the parasitics again; no sign-off ran, not a release."
trial_30,2026-12-31,f3efe83,cgn_top,5_2_eco (no finish or sign-off),-0.009,-0.009,0.000,0,0,6334.5,35846,81.8,"The head from synthesis to the repair after routing against tree_29's bank: lite_clk 539.6 ps insertion and 40.9 ps skew on the flow's figures; the repair gave each bank branch one BUFx4 and took the flow's clk skew estimate from 126.3 to 101.6 ps, set by the spine's own span; setup -9 ps."
trial_31,2027-01-01,cda6650 and d14ee92,cgn_top,5_2_eco of d14ee92 (no finish or sign-off),0.000,0.000,0.000,0,0,6332.5,35814,81.8,"The head with the leaf twin at the tree stage (spine registers 50.1 ps, flow's clk skew estimate 75.9 ps) to the finish; the repair of cda6650 timed the tap's net on its estimate after the bank delays and ended at -4 ps setup and -7.8 ps hold at FF; the repair of d14ee92 on the same routed database ended at +11 ps setup, +10 ps hold at FF, clk estimate 83.4 ps and lite_clk 547.0 ps and 40.5 ps."
release_30,2027-01-01,cda6650,cgn_bank and cgn_top,4_cts of the top (stopped by hand),,,,,,,,,"make signoff of the leaf twin at the tree stage, stopped by hand in the top's tree stage at 07:12 once trial_31 had shown that the repair after routing of this commit leaves -7.8 ps of hold at FF; not a release."
release_31,2027-01-01,d14ee92,cgn_bank and cgn_top,own-script stage (running when recorded),0.000,0.000,0.000,0,,,35814,,"make signoff of the head: SIGNOFF PASS for cgn_bank (28 checks) and cgn_top (29 checks); the flat timing and clock report, run by hand on its exports, passed (clk 561.8 ps and 89.6 ps, lite_clk 547.0 ps and 40.5 ps); own-script stage, scan flush and four-state runs not yet known when recorded."
