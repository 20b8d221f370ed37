name,figure,value
yoakum_qm,bench_cycles_per_decision,4
yoakum_qm,bench_cycles_per_enqueue,4
yoakum_qm,bench_first_decision_cycles,6
yoakum_qm,bench_head_drop_cycles,4
yoakum_qm,cell_area_um2,2.98567e+06
yoakum_qm,core_area_um2,6.87851e+06
yoakum_qm,die_area_um2,6.9991e+06
yoakum_qm,die_aspect,1.49541
yoakum_qm,excepted_endpoints,13124
yoakum_qm,exceptions,27
yoakum_qm,hold_slack_ns,0.00237
yoakum_qm,max_delays_ns,68.333
yoakum_qm,period_ns,8.333
yoakum_qm,power_mw,173.608
yoakum_qm,setup_slack_ns,-0.391746
yoakum_qm,synth_cells,167318
yoakum_qm,timed_endpoints,198434
yoakum_qm,wire_length_um,1.53631e+07
