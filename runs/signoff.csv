name,figure,value
tsr,bench_answered_pct,100
tsr,bench_auth_latency_cycles,78
tsr,cell_area_um2,1.84827e+06
tsr,core_area_um2,5.11037e+06
tsr,die_area_um2,5.43256e+06
tsr,excepted_endpoints,1400
tsr,exceptions,16
tsr,hold_slack_ns,0.020442
tsr,max_delays_ns,7.5
tsr,period_ns,7.518
tsr,power_mw,55.2072
tsr,setup_slack_ns,0.111382
tsr,synth_cells,76856
tsr,timed_endpoints,79104
tsr,wire_length_um,8.03317e+06
tsr_eco,bench_answered_pct,100
tsr_eco,bench_auth_latency_cycles,78
tsr_eco,cell_area_um2,1.8514e+06
tsr_eco,core_area_um2,5.11037e+06
tsr_eco,die_area_um2,5.43256e+06
tsr_eco,eco_instances,253
tsr_eco,excepted_endpoints,1400
tsr_eco,exceptions,16
tsr_eco,hold_slack_ns,0.01975
tsr_eco,max_delays_ns,7.5
tsr_eco,period_ns,7.518
tsr_eco,power_mw,55.2292
tsr_eco,setup_slack_ns,0.100751
tsr_eco,synth_cells,76760
tsr_eco,timed_endpoints,79118
tsr_eco,wire_length_um,8.05154e+06
