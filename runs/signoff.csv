name,figure,value
tsr,bench_answered_pct,100
tsr,bench_auth_latency_cycles,78
tsr,cell_area_um2,1.87987e+06
tsr,core_area_um2,5.11037e+06
tsr,die_area_um2,5.43256e+06
tsr,excepted_endpoints,1400
tsr,exceptions,16
tsr,hold_slack_ns,0.030424
tsr,max_delays_ns,7.5
tsr,period_ns,7.518
tsr,power_mw,55.3119
tsr,setup_slack_ns,0.566393
tsr,synth_cells,77793
tsr,timed_endpoints,80076
tsr,wire_length_um,8.01573e+06
tsr_eco,bench_answered_pct,100
tsr_eco,bench_auth_latency_cycles,78
tsr_eco,cell_area_um2,1.88298e+06
tsr_eco,core_area_um2,5.11037e+06
tsr_eco,die_area_um2,5.43256e+06
tsr_eco,eco_instances,258
tsr_eco,excepted_endpoints,1400
tsr_eco,exceptions,16
tsr_eco,hold_slack_ns,0.030415
tsr_eco,max_delays_ns,7.5
tsr_eco,period_ns,7.518
tsr_eco,power_mw,55.3202
tsr_eco,setup_slack_ns,0.566292
tsr_eco,synth_cells,78235
tsr_eco,timed_endpoints,80080
tsr_eco,wire_length_um,8.03565e+06
