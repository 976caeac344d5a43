# Vertical update step from 2 to 3, in metal on the base's spare cells
#
#   drive NET SPARE/PIN        the spare's output drives NET; NET's old driver stays, with its output open
#   connect SPARE/PIN SOURCE   the spare's input leaves its tie net for SOURCE (a net, or the net on INST/PIN)
#   net NAME                   a new net between spares
#
# U[6] = (0, +3) and U[7] = (0, -3) change bits 0 and 1 of each update's vertical step, for a pick p:
#   dy[0] = p[1]
#   dy[1] = p[1] & (p[0] ^ p[2])        (picks 3 and 6)
# Bits 2 to 7 (picks 3 and 7) stay. The pick flops have only the inverted output QN, so
#   dy[0] = ~QN1                        inverter
#   dy[1] = ~(QN1 | ~(QN0 ^ QN2))       XNOR2 into NOR2
# Each update takes the three cells of the spare group next to its step logic.

# update_left_first, pick = current_picks[2:0]
net eco_update_left_first_pick_xnor
drive eco_update_left_first_pick_xnor spare_04_xnor2/Y
connect spare_04_xnor2/A u_candidate.current_picks[0]$_DFF_P_/QN
connect spare_04_xnor2/B u_candidate.current_picks[2]$_DFF_P_/QN
drive u_candidate.update_dy_left_first[1] spare_04_nor2/Y
connect spare_04_nor2/A u_candidate.current_picks[1]$_DFF_P_/QN
connect spare_04_nor2/B eco_update_left_first_pick_xnor
drive u_candidate.update_dy_left_first[0] spare_04_inv1/Y
connect spare_04_inv1/A u_candidate.current_picks[1]$_DFF_P_/QN

# update_left_second, pick = current_picks[5:3]
net eco_update_left_second_pick_xnor
drive eco_update_left_second_pick_xnor spare_05_xnor2/Y
connect spare_05_xnor2/A u_candidate.current_picks[3]$_DFF_P_/QN
connect spare_05_xnor2/B u_candidate.current_picks[5]$_DFF_P_/QN
drive u_candidate.update_dy_left_second[1] spare_05_nor2/Y
connect spare_05_nor2/A u_candidate.current_picks[4]$_DFF_P_/QN
connect spare_05_nor2/B eco_update_left_second_pick_xnor
drive u_candidate.update_dy_left_second[0] spare_05_inv1/Y
connect spare_05_inv1/A u_candidate.current_picks[4]$_DFF_P_/QN

# update_upper_first, pick = current_picks[8:6]
net eco_update_upper_first_pick_xnor
drive eco_update_upper_first_pick_xnor spare_06_xnor2/Y
connect spare_06_xnor2/A u_candidate.current_picks[6]$_DFF_P_/QN
connect spare_06_xnor2/B u_candidate.current_picks[8]$_DFF_P_/QN
drive u_candidate.update_dy_upper_first[1] spare_06_nor2/Y
connect spare_06_nor2/A u_candidate.current_picks[7]$_DFF_P_/QN
connect spare_06_nor2/B eco_update_upper_first_pick_xnor
drive u_candidate.update_dy_upper_first[0] spare_06_inv1/Y
connect spare_06_inv1/A u_candidate.current_picks[7]$_DFF_P_/QN

# update_upper_second, pick = current_picks[11:9]
net eco_update_upper_second_pick_xnor
drive eco_update_upper_second_pick_xnor spare_07_xnor2/Y
connect spare_07_xnor2/A u_candidate.current_picks[9]$_DFF_P_/QN
connect spare_07_xnor2/B u_candidate.current_picks[11]$_DFF_P_/QN
drive u_candidate.update_dy_upper_second[1] spare_07_nor2/Y
connect spare_07_nor2/A u_candidate.current_picks[10]$_DFF_P_/QN
connect spare_07_nor2/B eco_update_upper_second_pick_xnor
drive u_candidate.update_dy_upper_second[0] spare_07_inv1/Y
connect spare_07_inv1/A u_candidate.current_picks[10]$_DFF_P_/QN
