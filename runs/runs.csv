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
