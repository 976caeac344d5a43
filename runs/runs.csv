run,date,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
001,2026-12-20,a96abf2,synthesis,51.9,0,-20.9,,,26480,4756,ideal clock and no wires at SS; worst path in the match unit's row sums
002,2026-12-20,bb32335,placement,1.2,0,-6.1,0,,30721,6153,first placement; M5 straps at 5.4 um; drop estimate 4.53% VDD (records first_placement, placement_m5_pitch)
003,2026-12-20,b4d8464,placement,10.1,0,-6.2,0,,30721,6153,M5 straps at 2.7 um; drop estimate 3.10% VDD and 2.64% VSS (records first_placement, placement_m5_pitch)
