name,figure,value
echidna_me,bench_cycles_per_block,20
echidna_me,cell_area_um2,6245.18
echidna_me,core_area_um2,85014.2
echidna_me,die_area_um2,86400
echidna_me,excepted_endpoints,0
echidna_me,exceptions,2
echidna_me,hold_slack_ns,0.006259
echidna_me,period_ns,1
echidna_me,power_mw,140.861
echidna_me,setup_slack_ns,0.053056
echidna_me,synth_cells,27094
echidna_me,timed_endpoints,44346
echidna_me,wire_length_um,849534
