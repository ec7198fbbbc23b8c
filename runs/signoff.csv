name,figure,value
guthrie_pdu,bench_commands_per_cycle,1
guthrie_pdu,bench_decision_cycles,8
guthrie_pdu,cell_area_um2,1.11396e+06
guthrie_pdu,core_area_um2,5.26916e+06
guthrie_pdu,die_area_um2,5.55619e+06
guthrie_pdu,excepted_endpoints,1640
guthrie_pdu,exceptions,13
guthrie_pdu,hold_slack_ns,0.105965
guthrie_pdu,max_delays_ns,8
guthrie_pdu,period_ns,8
guthrie_pdu,power_mw,49.8764
guthrie_pdu,setup_slack_ns,0.247916
guthrie_pdu,synth_cells,48681
guthrie_pdu,timed_endpoints,59079
guthrie_pdu,wire_length_um,5.92791e+06
guthrie_pdu_eco,bench_commands_per_cycle,1
guthrie_pdu_eco,bench_decision_cycles,8
guthrie_pdu_eco,cell_area_um2,1.12008e+06
guthrie_pdu_eco,core_area_um2,5.26916e+06
guthrie_pdu_eco,die_area_um2,5.55619e+06
guthrie_pdu_eco,excepted_endpoints,1636
guthrie_pdu_eco,exceptions,13
guthrie_pdu_eco,hold_slack_ns,0.09857
guthrie_pdu_eco,max_delays_ns,8
guthrie_pdu_eco,period_ns,8
guthrie_pdu_eco,power_mw,50.512
guthrie_pdu_eco,setup_slack_ns,0.032034
guthrie_pdu_eco,synth_cells,48739
guthrie_pdu_eco,timed_endpoints,59077
guthrie_pdu_eco,wire_length_um,5.69219e+06
pdu_lane,bench_commands_per_cycle,1
pdu_lane,bench_decision_cycles,8
pdu_lane,cell_area_um2,90723.6
pdu_lane,core_area_um2,202516
pdu_lane,die_area_um2,209454
pdu_lane,excepted_endpoints,0
pdu_lane,exceptions,4
pdu_lane,hold_slack_ns,0.030821
pdu_lane,period_ns,8
pdu_lane,power_mw,3.31193
pdu_lane,setup_slack_ns,0.124552
pdu_lane,synth_cells,2798
pdu_lane,timed_endpoints,3940
pdu_lane,wire_length_um,191389
