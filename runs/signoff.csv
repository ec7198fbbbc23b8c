name,figure,value
pdu_lane,bench_commands_per_cycle,1
pdu_lane,bench_decision_cycles,8
pdu_lane,cell_area_um2,89275.7
pdu_lane,core_area_um2,202516
pdu_lane,die_area_um2,209454
pdu_lane,excepted_endpoints,0
pdu_lane,exceptions,4
pdu_lane,hold_slack_ns,0.046662
pdu_lane,period_ns,8
pdu_lane,power_mw,3.25772
pdu_lane,setup_slack_ns,0.166066
pdu_lane,synth_cells,2785
pdu_lane,timed_endpoints,3910
pdu_lane,wire_length_um,182623
