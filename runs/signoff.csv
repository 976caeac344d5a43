name,figure,value
echidna_me,bench_cycles_per_block,20
echidna_me,cell_area_um2,6492.84
echidna_me,core_area_um2,85014.2
echidna_me,die_area_um2,86400
echidna_me,excepted_endpoints,0
echidna_me,exceptions,2
echidna_me,hold_slack_ns,7.3e-05
echidna_me,period_ns,1
echidna_me,power_mw,142.273
echidna_me,setup_slack_ns,0.022837
echidna_me,synth_cells,26482
echidna_me,timed_endpoints,44346
echidna_me,wire_length_um,888684
echidna_me_1200,bench_cycles_per_block,20
echidna_me_1200,cell_area_um2,6292.7
echidna_me_1200,core_area_um2,85014.2
echidna_me_1200,die_area_um2,86400
echidna_me_1200,excepted_endpoints,0
echidna_me_1200,exceptions,2
echidna_me_1200,hold_slack_ns,0.00709
echidna_me_1200,mblocks_per_s,60.024
echidna_me_1200,period_ns,0.833
echidna_me_1200,power_mw,168.971
echidna_me_1200,setup_slack_ns,0.008493
echidna_me_1200,synth_cells,26482
echidna_me_1200,timed_endpoints,44346
echidna_me_1200,wire_length_um,865306
echidna_me_b0,bench_cycles_per_block,20
echidna_me_b0,cell_area_um2,6312.45
echidna_me_b0,core_area_um2,85014.2
echidna_me_b0,die_area_um2,86400
echidna_me_b0,excepted_endpoints,0
echidna_me_b0,exceptions,2
echidna_me_b0,hold_slack_ns,0.007958
echidna_me_b0,mblocks_per_s,50
echidna_me_b0,period_ns,1
echidna_me_b0,power_mw,127.292
echidna_me_b0,setup_slack_ns,0.033245
echidna_me_b0,synth_cells,26543
echidna_me_b0,timed_endpoints,44386
echidna_me_b0,wire_length_um,847716
echidna_me_base,bench_cycles_per_block,20
echidna_me_base,cell_area_um2,6492.84
echidna_me_base,core_area_um2,85014.2
echidna_me_base,die_area_um2,86400
echidna_me_base,excepted_endpoints,0
echidna_me_base,exceptions,2
echidna_me_base,hold_slack_ns,0.00018
echidna_me_base,period_ns,1
echidna_me_base,power_mw,142.296
echidna_me_base,setup_slack_ns,0.022257
echidna_me_base,synth_cells,27159
echidna_me_base,timed_endpoints,44346
echidna_me_base,wire_length_um,888500
echidna_me_m16,bench_cycles_per_block,40
echidna_me_m16,cell_area_um2,5874.97
echidna_me_m16,core_area_um2,85014.2
echidna_me_m16,die_area_um2,86400
echidna_me_m16,excepted_endpoints,0
echidna_me_m16,exceptions,2
echidna_me_m16,hold_slack_ns,0.011499
echidna_me_m16,mblocks_per_s,25
echidna_me_m16,period_ns,1
echidna_me_m16,power_mw,96.0997
echidna_me_m16,setup_slack_ns,0.030185
echidna_me_m16,synth_cells,22985
echidna_me_m16,timed_endpoints,41986
echidna_me_m16,wire_length_um,937388
