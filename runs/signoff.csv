name,figure,value
sgc,bench_pair_rate_pct,100
sgc,cell_area_um2,1.45115e+06
sgc,core_area_um2,9.8403e+06
sgc,die_area_um2,9.89309e+06
sgc,excepted_endpoints,12087
sgc,exceptions,25
sgc,hold_slack_ns,0.13856
sgc,max_delays_ns,55
sgc,period_ns,11.111
sgc,power_mw,42.4159
sgc,setup_slack_ns,1.23509
sgc,synth_cells,73859
sgc,timed_endpoints,79093
sgc,wire_length_um,7.10299e+06
sgc-eco,bench_pair_rate_pct,100
sgc-eco,cell_area_um2,1.38964e+06
sgc-eco,core_area_um2,9.8403e+06
sgc-eco,die_area_um2,9.89309e+06
sgc-eco,excepted_endpoints,12005
sgc-eco,exceptions,25
sgc-eco,hold_slack_ns,0.097103
sgc-eco,max_delays_ns,55
sgc-eco,period_ns,11.111
sgc-eco,power_mw,41.6458
sgc-eco,setup_slack_ns,0.913514
sgc-eco,synth_cells,72881
sgc-eco,timed_endpoints,78913
sgc-eco,wire_length_um,6.81989e+06
