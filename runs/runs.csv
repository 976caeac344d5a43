run,date,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
001,2026-12-20,a96abf2,synthesis,51.9,0,-20.9,,,26480,4756,ideal clock and no wires at SS; worst path in the match unit's row sums
002,2026-12-20,bb32335,placement,1.2,0,-6.1,0,,30721,6153,first placement; M5 straps at 5.4 um; drop estimate 4.53% VDD (records first_placement, placement_m5_pitch)
003,2026-12-20,b4d8464,placement,10.1,0,-6.2,0,,30721,6153,M5 straps at 2.7 um; drop estimate 3.10% VDD and 2.64% VSS (records first_placement, placement_m5_pitch)
004,2026-12-20,b0d8ab4,placement,31.5,0,-5.8,,,31600,6182,M8 and M9 straps at 6.25 um and the match unit padded; drop estimate 1.68% VDD and 1.77% VSS (record 004-ir-drop)
005,2026-12-20,31556f0,cts,2.0,0,20.6,,,35680,6586,propagated clock on placement wires; hold at the fast corner 9.5; 3644 hold buffers; SRAM clock lead -16 to +102 ps (record 005-clock-tree)
006,2026-12-20,c99fe77,route,36.7,0,25.9,1789,0,,6832,extracted; 25% of tracks in hand and overflow against that on 1751 gcell edges with free tracks; hold at the fast corner 9.0 (record 006-route)
007,2026-12-20,a03476f,route,44.8,0,24.9,207,0,39484,6814,extracted; 15% of tracks in hand and overflow against that on 207 gcell edges with free tracks; hold at the fast corner 8.8; 7308 hold buffers (record 006-route)
008,2026-12-20,5180b25,placement,30.9,0,11.3,,,32722,6281,buffers on 1123 ports; drop estimate 1.68% VDD and 1.77% VSS (record 008-port-buffers)
009,2026-12-20,5180b25,route,71.6,0,22.0,238,0,39599,6764,extracted; hold at the fast corner 9.1; 6482 hold buffers; overflow against the 15% reserve at bank 4's pin edge with free tracks (record 008-port-buffers)
010,2026-12-20,2f7297e,route,72.4,0,24.7,283,0,39976,6787,extracted; hold margin 15 ps; hold at the fast corner 13.4; 6865 hold buffers; overflow against the 15% reserve at bank 4's pin edge with free tracks (record 008-port-buffers)
011,2026-12-20,5db6190,route,72.4,0,24.7,283,0,39976,6787,extracted; scan enable tree in the slew repair; sign-off slack passes at every mode and corner; 3 scan-enable pins at 331 ps slew against 320 at SS (record 008-port-buffers)
012,2026-12-20,e065198,route,71.8,0,28.1,200,0,39979,6789,M9 strap phase gives VSS pads three straps (placed VSS estimate 1.77% to 1.66%); slew repair with 10% in hand; hold at the fast corner 13.2; 6878 hold buffers (record 012-signoff)
013,2026-12-20,trial before b486cf7,route,57.6,0,37.0,143,0,41989,6974,clk/rst_n/scan ports out of the bank channels; constraints read again after the parasitics; 8863 hold buffers; overflow moved into the 1.08 um strips under the bank rows (record 013-closure)
014,2026-12-20,trial before b486cf7,route,29.0,0,26.4,213,0,,,scan chains stitched again in clock order (scan-shift hold buffers 5019 to 244); clock-gate taps; strips closed to routing moved the overflow into the bank 4/5 channel (record 013-closure)
015,2026-12-20,trial before b486cf7,route,69.4,0,34.8,7,0,37850,6746,soft placement blockages over the bank channels; 4004 hold buffers; hold at the fast corner 7.2 (record 013-closure)
016,2026-12-20,trial before b486cf7,route,44.4,0,39.3,23,0,39024,6798,clock-gate taps with a pixel register lead did not converge (register mean moved 324 to 356 ps between rounds); 5259 hold buffers (record 013-closure)
017,2026-12-20,trial before b486cf7,route,54.9,0,31.2,9,0,38800,6800,SRAM and pixel register latencies built by the tree; routed hold repair; 4762 hold buffers (1484 register to register); sign-off slack SS setup 64.5 against the flow's 54.9 (record 013-closure)
018,2026-12-20,trial before b486cf7,route,49.9,0,29.1,7,136,38907,6825,no pixel register lead; 4478 hold buffers; notch obstructions at the edge gave 136 pin-to-obstruction spacing faults at the vout pins (record 013-closure)
019,2026-12-20,trial before b486cf7,route,41.3,0,29.9,10,0,36697,6628,pixel port buffers as delay cells; windows at the vout pin ends; 2814 hold buffers (record 013-closure)
020,2026-12-20,trial before b486cf7,route,38.9,0,8.7,10,0,,,routed hold repair with both corners loaded left the pixel inputs at -7.4 ps hold at the fast corner (record 013-closure)
021,2026-12-20,trial before b486cf7,eco,,,,14,0,,,pixel register lead of 20 ps again: 4279 hold buffers of which 1505 register to register; stopped at the final timing (record 013-closure)
022,2026-12-20,trial before b486cf7,route,51.2,0,29.7,12,0,35540,6541,tree and route repair without padding; routed hold repair at the fast corner alone; OpenROAD extraction; 1657 hold buffers; sign-off slack SS setup 48.1 and FF hold 8.1 (record 013-closure)
023,2026-12-20,trial before b486cf7,route,46.0,0,29.6,12,0,36623,,as 022 with a hold margin of 0 at the tree and route, which pads narrowly met ends: 2738 hold buffers (record 013-closure)
024,2026-12-20,trial before b486cf7,route,68.1,0,30.7,12,0,,,as 022 with HB3 pixel port buffers: 2626 hold buffers; the tree came out with 1105 clock buffers (record 013-closure)
025,2026-12-20,trial before b486cf7,route,51.0,0,27.9,15,0,,,as 022 with hold repaired only on the routed design: 2184 hold buffers (record 013-closure)
026,2026-12-20,trial before b486cf7,place,,,,,,,,hard placement blockages over the bank channels: detailed placement failed on the tap cells in them (record 013-closure)
027,2026-12-20,0654fa8,route,48.1,0,29.4,12,0,35540,6541,first layout of the closure; whole sign-off failed the power and drop checks: the workload mismatched on the routed netlist after the scan restitch moved a slew buffer with functional loads (record 014-signoff)
028,2026-12-20,ca863aa,route,53.0,0,30.0,13,0,35487,6530,chain ends moved at the port buffer; whole sign-off failed on 59 pins over the slew limit at SS (record 014-signoff)
029,2026-12-20,a86cf83,route,53.0,0,19.1,13,0,35487,6531,slew repair on the extracted routed design; whole sign-off SIGNOFF PASS with 29 checks (setup +53.1 ps SS and hold +6.3 ps FF by sign-off); 1696 hold buffers (records 013-closure and 014-signoff)
030,2026-12-20,a86cf83,drc draws,,,,,0,,,four more DRC draws of 173 windows each (seeds 1 to 4) on the signed-off layout: no violation; 865 windows read in all (record 015-drc-draws)
031,2026-12-20,ebdab3d,release,53.0,0,19.1,13,0,35487,6531,make signoff SIGNOFF_ARGS=--release from a clean checkout: SIGNOFF FAIL on the hand-off fault alone (no views before the command); own checks passed (record 016-release)
032,2026-12-20,f532723,release,53.0,0,19.1,13,0,35487,6531,make signoff SIGNOFF_ARGS=--release from a clean checkout: SIGNOFF PASS with 30 checks under the release bars; record check 15 of 15; own checks and hand-off check passed (record 016-release)
033,2026-12-21,dec0fd2,route,21.1,0,10.4,22,0,37999,6779,base with release 1.0's update table and 32 spare groups; whole sign-off SIGNOFF PASS with 28 checks (setup +22.3 ps SS and hold +0.18 ps FF by sign-off); 1319 clock and 2847 hold buffers (record 017-spare-base)
034,2026-12-21,dec0fd2,route,81.6,0,29.7,,,35407,,scratch trial: the base's netlist with SPARE_GROUPS=0; 517 clock and 1580 hold buffers; hold +8.8 ps FF by the flow (record 017-spare-base)
035,2026-12-21,dec0fd2,global route,,,,34,,,,scratch trial: the tree's leaf clusters bounded to 24 sinks within 40 um; 1226 clock buffers; stopped at 34 gcell edges over the reserve (record 017-spare-base)
036,2026-12-21,f532723,route,53.0,0,19.1,13,0,35487,6531,release 1.0 rebuilt with make layout from its own commit in a separate work tree: the figures of runs 029 and 032 (record 017-spare-base)
037,2026-12-21,dec0fd2,eco,22.0,0,11.0,,0,37999,6779,vertical update step changed in metal on 12 spares and 28 nets; router DRC 0; whole sign-off SIGNOFF PASS with 30 checks including frozen (setup +22.8 ps SS and hold +0.07 ps FF by sign-off) (record 018-eco-change)
038,2026-12-21,dec0fd2,route,8.7,0,10.0,,,38217,,scratch trial of the base with the routed hold repair aimed at 3 ps (ECO_HOLD_MARGIN=3): 1102 hold cells in that stage; hold -0.4 ps FF and setup +8.7 ps by the flow; not kept (record 017-spare-base)
039,2026-12-21,543f9cd,release,22.0,0,11.0,22,0,37999,6779,make signoff SIGNOFF_ARGS=--release from a clean checkout: the change's sign-off stopped with no design netlist (build/synth was never made); stopped (record 019-release-1-1)
040,2026-12-21,8d386b7,release,22.0,0,11.0,22,0,37999,6779,make signoff SIGNOFF_ARGS=--release from a clean checkout: SIGNOFF PASS base (30 checks) and change (31 checks) under the release bars; record 15 of 15 each; own checks and hand-off check passed (record 019-release-1-1)
041,2026-12-21,6a5f8a8,cts,-9.3,-33.9,7.7,,,,,1.2 GHz trial (uncommitted settings): a netlist synthesized at 833 ps with SLVT allowed and the 1.0 GHz flow's tree: 1276 clock buffers; setup after the tree's repair -9.3 ps on 10 ends (record 020-grade-1200)
042,2026-12-21,5f6ad2c,route,-65.9,-197.8,7.2,461,,,,1.2 GHz trial: the 833 ps netlist with the first designed tree (LVT; 704 buffers; SRAM taps): setup +17.0 ps after the tree; global route 461 gcell edges over the reserve at the east end of the next-frame bank row; stopped (record 020-grade-1200)
043,2026-12-21,5f6ad2c,place,-118,,,22,,,,1.2 GHz trial: global route on the placed designs: the design's own netlist 22 edges over the reserve against 603 for the 833 ps netlist; the placer's routability option changed nothing (record 020-grade-1200)
044,2026-12-21,5f6ad2c,final,-23.2,-24.2,1.7,12,0,,,1.2 GHz: first whole layout from the design's netlist; LVT tree brought to 450 ps; misses on two port paths behind delay cells used as setup buffers (record 020-grade-1200)
045,2026-12-21,5f6ad2c,final,-2.7,-4.8,3.7,20,0,,,1.2 GHz (uncommitted settings of 8a049a3): setup repaired before hold with the delay cells barred; routed setup repair; SRAM taps by driver distance; the routed hold repair took the pixel and vin paths to -2.7 ps (record 020-grade-1200)
046,2026-12-21,8a049a3,cts,,,,,,,,1.2 GHz trials at the tree on one placement: an SLVT tree 315 ps at SS against 403 ps in LVT; clusters of 30 gave 573 buffers and the same depth (record 020-grade-1200)
047,2026-12-21,8a049a3,final,26.1,0,1.0,27,0,35525,,1.2 GHz: SLVT tree brought to 345 ps; pixel port buffers kept buffers; flow final setup +26.1 ps and hold +1.0 ps (record 020-grade-1200)
048,2026-12-21,8a049a3,signoff,,,,27,,35525,,1.2 GHz whole run (--record) on row 047: electrical failed (28 scan enable pins at 0.40 ns of slew) and ir failed (VSS 2.02% at the west edge); slack and the rest passed; stopped in drc (record 020-grade-1200)
049,2026-12-21,8a049a3,final,1.8,,6.7,27,0,,,1.2 GHz trials of the routed repairs' order (uncommitted settings): slew with the scan enable timed after hold: hold -0.9 ps; hold last: six slew misses and setup +1.8 ps; a last hold at margin 1: 142 padding cells and slew misses again (record 020-grade-1200)
050,2026-12-21,8a049a3,final,31.7,0,6.7,10,0,,,1.2 GHz (uncommitted settings of eb89cc8 but the tree's skew limit of 20 ps): repairs in the order setup-hold-slew-hold; M8 and M9 straps 2.0 um; 822 clock buffers against 686 without spares; whole run stopped after slack and electrical passed (record 020-grade-1200)
051,2026-12-21,eb89cc8,signoff,9.4,0,7.1,6,0,,,1.2 GHz with the tree's skew limit of 50 ps (664 clock buffers; 666 without spares in a tree-stage trial): flow setup +9.4 ps and hold +7.1 ps; whole run: ir passed (VSS 1.59%) and every check through power; stopped: the wider M9 straps changed the abstract's supply pins (make compare-pins FAIL) (record 020-grade-1200)
052,2026-12-21,e2d9c28,cts,,,,,,,,1.2 GHz: the same netlist placed without the spare groups: 666 clock buffers and 346.5 ps mean insertion at SS, against 664 and 344.0 ps with them (record 020-grade-1200)
053,2026-12-21,e2d9c28,final,7.5,0,7.1,6,0,36204,6578,1.2 GHz: M8 alone at 2.0 um; flow final setup +7.5 ps and hold +7.1 ps; ir alone (signoff --only ir) VSS 1.78% and VDD 0.86%; hand-off check PASS; pins and outline equal release 1.0's (record 020-grade-1200)
054,2026-12-21,e2d9c28,signoff,8.5,0,7.1,6,0,36204,6578,1.2 GHz whole run --record on row 053: 28 checks passed (setup +8.5 ps SS and hold +7.1 ps FF; ir VDD 0.86% and VSS 1.78%; drc 0 on 173 windows; power 169.0 mW); faults failed only because the run was started with BUILD=build/g7 and the planted faults' own checks looked for the base there; the own checks passed (record 020-grade-1200)
055,2026-12-21,e2d9c28,signoff,,,,,,,,1.2 GHz faults alone (signoff --only faults) on the layout of row 053 with the build folder as the release uses it: 10 of 10 (record 020-grade-1200)
056,2026-12-21,325484c,release,8.5,0,0.07,6,0,,,worst setup and hold of the three layouts; make signoff SIGNOFF_ARGS=--release from a clean checkout: SIGNOFF PASS base (30), change (31) and 1.2 GHz grade (30) under the release bars; records 15/15/16; own checks and both hand-off checks passed; base and change DEF byte-identical to release 1.1's and GDS the same but for time stamps; the grade identical to e2d9c28's; 125 minutes (record 021-release-1-2)
057,2026-12-21,6f5d44b,synthesis,,,,,,23044,4244,4K 120 Hz derivative (ME_MATCH_PIXELS=16): 9180 registers; synthesis estimate +6 ps; the design's and the base's netlists at 32 byte-identical to release 1.2's (make compare-netlists) (record 022-derivative-m16)
058,2026-12-21,cb1ee18,route,,,,274,,,,derivative first layout: tree 385.9 ps at SS with the spare groups (700 buffers) and a line of one HB1xp67 to 432.2 ps (target 440); route stage stopped at 274 gcell edges over the 15% reserve (limit 30): read data over next-frame bank 7 and over both bank 0s (record 022-derivative-m16)
059,2026-12-21,cb1ee18,route,,,,274,,,,derivative with routability-driven global placement: no change (record 022-derivative-m16)
060,2026-12-21,cb1ee18,route,,,,346,,,,derivative with the match unit held in the band's east end: worse; not the cause (record 022-derivative-m16)
061,2026-12-21,cb1ee18,place,,,,,,,,derivative with both crossbars held in the west arm by a region: detailed placement failed on 2943 cells (the region fences other cells out) (record 022-derivative-m16)
062,2026-12-21,cb1ee18,final,10.6,0,11.1,189,0,,,derivative with a soft placement blockage over the southeast arm's west edge: 189 edges; router clean; not kept for 16 ps of setup (record 022-derivative-m16)
063,2026-12-21,cb1ee18,final,27.0,0,9.3,274,0,,,derivative as row 058 with the route stage allowed on: router clean (0 violations); kept with a limit of 300 edges (record 022-derivative-m16)
064,2026-12-21,cb1ee18,cts,,,,,,,,derivative placed without the spare groups: 679 clock buffers and 385.5 ps mean tree insertion at SS against 700 and 385.9 ps with them (record 022-derivative-m16)
065,2026-12-21,db81fa6,signoff,,,,274,,,,derivative whole run on row 063's layout: electrical failed alone (53 register inputs over the 320 ps slew limit at SS; the last hold repair made pixel-port slew buffers into delay cells); stopped (record 022-derivative-m16)
066,2026-12-21,a9a4fbd,final,27.0,0,9.3,274,0,33828,6171,derivative without the last hold repair: flow reads no slew over the limit; 2413 hold cells, 721 clock cells, 544 spares and ties (record 022-derivative-m16)
067,2026-12-21,a9a4fbd,signoff,27.3,0,9.3,274,0,33828,6171,derivative whole run --record: SIGNOFF PASS echidna_me_m16 29 passed (setup +27.3 ps SS; hold +9.3 ps FF; power 132.3 mW with SRAMs 114.6 mW; ir VDD 0.71% and VSS 1.46%; faults 12 of 12); own checks passed (record 022-derivative-m16)
068,2026-12-21,8df7789,release,8.5,0,0.07,274,0,,,worst setup and hold of the four layouts (derivative: setup +27.3 ps and hold +9.3 ps); make signoff SIGNOFF_ARGS=--release from a clean checkout: SIGNOFF PASS base (30), change (31), 1.2 GHz grade (30) and 4K 120 Hz derivative (30) under the release bars; records 15/15/16/16; faults 10/10/10/12; own checks and three hand-off checks passed; base, change and grade DEF byte-identical to release 1.2's and GDS the same but for time stamps; the derivative identical to a9a4fbd's; 141 minutes (record 023-release-1-3)
069,2026-12-21,4202d40,synthesis,,,,,,22985,4241,derivative with the SRAM clock gates (ME_SRAM_CLOCK_GATE=1): 59 clock gates; proved equal to its RTL; the 32-pixel netlists keep release 1.2's SHA-256; bench 12 runs, coverage 99.8/99.5%, mutants 27/30 and 19/20 (record 024-power-recovery-m16)
070,2026-12-21,0fb3019,route,,,,631,,,,gated derivative, taps within twice the 60 um reach: tree-stage leads 64.5 to 76.2 ps and 12.2 ps on the east vector macro; route stage stopped at the limit of 300 (crossbar and match cells at the arms' junction) (record 024-power-recovery-m16)
071,2026-12-21,0fb3019,route,,,,920,,,,taps more than 20 ps off may reach 160 um on every macro: three banks moved to far upper tree nets; not kept (record 024-power-recovery-m16)
072,2026-12-21,0fb3019,final,15.6,0,10.7,654,0,33962,5901,160 um reach for the vector store alone: tree-stage leads 64.5 to 76.8 ps on all 20 macros; routed leads 76.3 to 110.3 ps; clock-pin slew at TT 52.5 ps at worst; 2613 hold cells (pixel 2291, vector 14); route limit 700 (record 024-power-recovery-m16)
073,2026-12-21,0fb3019,final,,,,,,,,1.2 GHz grade rebuilt with the gated tree script: DEF byte-identical to the release 1.3 build's and GDS the same but for time stamps (record 024-power-recovery-m16)
074,2026-12-21,5b6e9a2,signoff,17.1,0,10.7,654,0,33962,5901,gated derivative whole run --record: SIGNOFF PASS echidna_me_m16 29 passed (setup +17.1 ps SS; hold +10.7 ps FF; power 96.8 mW with SRAMs 79.4 mW and their clock pins 20.8 mW; ir VDD 0.54% and VSS 1.13%; faults 14 of 14); own checks passed with the scan shift fix of eaba8d1; hand-off check PASS (record 024-power-recovery-m16)
075,2026-12-21,5b6e9a2,final,-22.6,-259.1,8.7,,,,,trial at 32 pixels with the gates on the derivative's flow, flow timing, sign-off power alone: 126.7 mW on the workload, SRAMs 102.3 mW against 116.2 mW; not a product (record 024-power-recovery-m16)
076,2026-12-22,ced2da4,release,8.5,0,0.07,654,0,,,worst setup and hold of the four layouts (gated derivative: setup +17.1 ps and hold +10.7 ps; 96.8 mW); make signoff SIGNOFF_ARGS=--release from a clean checkout: SIGNOFF PASS base (30), change (31), 1.2 GHz grade (30) and gated 4K 120 Hz derivative (30) under the release bars; records 15/15/16/16; faults 10/10/10/14; own checks and three hand-off checks passed; base, change and grade DEF byte-identical to release 1.3's and GDS the same but for time stamps; the derivative identical to 5b6e9a2's; 140 minutes (record 025-release-1-4)
077,2026-12-22,787816b,synthesis,,,,,,26563,4764,B0 netlist (design with ME_SRAM_CLOCK_GATE=1): 9784 registers and 59 clock gates; equivalence job EQUIVALENT; netlists of the design base and derivative equal release 1.4's (record 026-revision-b0)
078,2026-12-22,4edf06a,final,14.4,0,8.2,8,0,,,B0 with the derivative's tree settings (flow edits before 11ef8bb; hold at FF): routed SRAM leads 14.0 to 126.9 ps with 14 beyond 15 ps of 70 (record 026-revision-b0)
079,2026-12-22,4edf06a,final,6.4,0,9.0,15,0,,,offsets of row 078: taps moved to leaf nets and the routed registers came 18 ps earlier; leads 28.5 to 59.9 ps with 16 misses (record 026-revision-b0)
080,2026-12-22,4edf06a,final,-10.4,0,8.2,13,0,,,half a step of the miss: taps back on the upper tree nets; leads 55.0 to 98.4 ps with 13 misses (record 026-revision-b0)
081,2026-12-22,4edf06a,final,47.7,0,8.9,13,0,,,a BUFx4 tap buffer beside each tree net driver: routed register skew 29.4 ps against 57.5; leads -9.3 to 83.3 ps with 6 misses (record 026-revision-b0)
082,2026-12-22,4edf06a,final,46.7,0,11.2,18,0,,,reach 300 um for every SRAM: vector store leads -10.9 to 51.3 ps; 8 misses (record 026-revision-b0)
083,2026-12-22,4edf06a,final,13.1,0,9.2,14,0,,,BUFx12 tap buffers and ICGx4 LVT gates: tree-stage leads 25.1 to 74.3 ps; routed 32.2 to 94.1 ps with 16 misses (record 026-revision-b0)
084,2026-12-22,4edf06a,final,40.0,0,7.9,10,0,,,offsets of row 083: leads 40.2 to 85.9 ps with 6 misses (record 026-revision-b0)
085,2026-12-22,4edf06a,final,39.7,0,8.0,10,0,,,half a step of the miss and reach 360 um: leads 55.5 to 84.3 ps with no miss but clock-pin slew 76.3 ps at TT behind a BUFx2 (record 026-revision-b0)
086,2026-12-22,11ef8bb,final,32.6,0,8.3,13,0,,,B0 as taken: no BUFx2 or RVT BUFx3 at SRAM pins and half a step: leads 51.0 to 83.4 ps (vector store 3 at 51.0 the one miss); clock-pin slew 52.2 ps at TT; 2293 hold cells; SLVT 2.6% (record 026-revision-b0)
087,2026-12-22,44b8441,signoff,33.2,0,8.0,13,0,36134,6312,B0 whole run --record: SIGNOFF PASS echidna_me_b0 29 passed (power 127.3 mW with SRAMs 102.4 mW and their clock pins 41.0 mW; ir VDD 0.71% and VSS 1.64%; faults 12 of 12); own checks and hand-off check PASS; compare-release of the four released layouts PASS (record 026-revision-b0)
088,2026-12-22,1c9f5c6,release,8.5,0,0.07,13,0,,,worst setup and hold of the five layouts (B0: setup +33.2 ps and hold +8.0 ps; 127.3 mW); make signoff SIGNOFF_ARGS=--release from a clean checkout: SIGNOFF PASS A1 (31) A0 (30) 1.2 GHz grade (30) derivative (30) and B0 (30) under the release bars; records 15/15/16/16/16; faults 10/10/10/14/12; own checks and four hand-off checks passed; A0 A1 grade and derivative DEF byte-identical to release 1.4 and GDS the same but for time stamps; B0 identical to 44b8441; 184 minutes (record 027-release-2-0)
089,2026-12-22,2c8d29a,route_global,,,,850,,,,"derivative with B0's tree settings (tap buffers, ICGx4 LVT gates, B0's SRAM buffers, vector store reach 360 um) on release 1.4's placement settings, settings on the command line over 2c8d29a: global route 850 edges over reserve (release 1.4: 654), the route stage stopped at the limit of 700; match unit median (190.4, 94.5) um with 203 cells in the junction column at detailed placement (record 028-derivative-layout-revision)"
090,2026-12-22,2c8d29a,route_global,,,,1057,,,,"match unit held in a region of 30 x 40 um at the band's east end (x 170 to 200, y 100 to 140) sized from its padded cell area, for global placement alone (script change not kept): match median (182.8, 118.8) with none in the column, but the candidate unit followed it into the column (139 cells); 1057 edges (record 028-derivative-layout-revision)"
091,2026-12-22,2c8d29a,final,14.7,0,10.9,351,0,,,"match unit region further west (x 150 to 180, y 105 to 145): match median (164.3, 122.0), none in the column; 351 edges, mostly in the column over next-frame bank 7 (record 028-derivative-layout-revision)"
092,2026-12-22,2c8d29a,final,33.9,0,12.0,230,0,,,"placement density 0.70 in place of the shared 0.62: the next-frame crossbar stays at the bank rows' channel mouths and the match unit in the band (median (168.2, 107.2), 11 cells in the column); 230 edges (record 028-derivative-layout-revision)"
093,2026-12-22,2c8d29a,final,43.7,0,10.6,61,0,,,"placement density 0.75, no lead offsets: column clear, 61 edges over the west bank 0s and the pixel strip; match median (163.3, 105.6) with 10 cells in the column; routed leads 53.8 to 119.9 ps with 13 beyond 15 ps of 70 (record 028-derivative-layout-revision)"
094,2026-12-22,2c8d29a,final,52.4,0,10.5,79,0,,,"placement density 0.80: 79 edges (0.78: 174 and 0.85: 138, all but a few at the west edge); densities 0.70 and 0.75 with the match region of row 091 read 246 and 290 (record 028-derivative-layout-revision)"
095,2026-12-22,2c8d29a,final,53.2,0,10.1,116,0,,,"density 0.75 with the offsets of row 093 (routed lead less tree-stage lead, -14.1 to +25.4 ps): routed leads 57.2 to 78.2 ps, all 20 within 15 ps of 70; clock-pin slew at most 52.5 ps at TT; 116 edges, all at the west edge (record 028-derivative-layout-revision)"
096,2026-12-22,2c8d29a,final,41.3,0,9.1,52,0,,,"row 095 with global placement options: a timing-driven net weight of at most 1.3 read 52 edges, routability-driven placement 116 (no change); neither kept (record 028-derivative-layout-revision)"
097,2026-12-22,2c8d29a,final,30.1,0,11.5,53,0,33565,5875,"second offset pass (row 095's offsets plus half of each routed miss): routed leads 58.2 to 76.5 ps, all 20 within 15 ps of 70; clock-pin slew at most 52.6 ps at TT; 53 edges at the west edge; taken (record 028-derivative-layout-revision)"
098,2026-12-22,2c8d29a,final,49.6,0,9.6,75,0,,,"third offset pass: leads 58.5 to 81.7 ps, 75 edges; not taken (record 028-derivative-layout-revision)"
099,2026-12-22,2c8d29a,final,43.6,0,9.0,64,0,,,row 097's settings with a partial placement blockage of 50% over the pixel strip (x 0 to 17 um) for global placement: nets across the west bank 0s fell from 1603 to 1100 but the overflow moved into the strip's north end; 64 edges; not kept (record 028-derivative-layout-revision)
100,2026-12-22,3efbfcd,signoff,30.2,0,11.5,53,0,33565,5875,"derivative laid out again whole run --record: SIGNOFF PASS echidna_me_m16 29 passed (setup +30.2 ps SS; hold +11.5 ps FF; power 96.1 mW with SRAMs 78.9 mW and their clock pins 20.8 mW; ir VDD 0.53% and VSS 1.18%; faults 14 of 14); own checks passed (routed leads 58.2 to 76.5 ps; loop across stalls); hand-off check PASS; pins equal release 1.0's; compare-release against release 2.0's build PASS with the derivative changed (record 028-derivative-layout-revision)"
101,2026-12-22,f1876e2,release,8.5,0,0.07,53,0,,,"worst setup and hold of the five layouts (derivative: setup +30.2 ps and hold +11.5 ps; 96.1 mW); make signoff SIGNOFF_ARGS=--release from a clean checkout: SIGNOFF PASS A0 (30) A1 (31) 1.2 GHz grade (30) derivative (30) and B0 (30) under the release bars; records 15/15/16/16/16; faults 10/10/10/14/12; own checks and four hand-off checks passed; 84 minutes; compare-release against release 2.0 PASS with A0 A1 grade and B0 the same and the derivative changed; netlists equal release 2.0's (record 029-release-2-1)"
102,2026-12-23,5023d3c,simulation,,,,,,,,"gap between pictures with all streams valid and ready: 480 wide after 480 wide 1027 cycles (1067 at 16 pixels), 512 after 480 1091 (1131); a 4K picture 2592987 cycles first beat to first beat (record 030-picture-gap)"
103,2026-12-23,5023d3c,signoff,30.2,0,11.5,53,0,33565,5875,"derivative own checks with both macros (ME_MATCH_PIXELS=16 ME_SRAM_CLOCK_GATE=1) on release 2.1 layout rebuilt from committed files: make signoff-m16 SIGNOFF PASS echidna_me_m16 30 passed (faults 14 of 14; record 16 of 16; 96.1 mW); fetch latency, loop across stalls and reset PASS with the figures of row 100 (record 031-derivative-checks-gated)"
