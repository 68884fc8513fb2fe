name,figure,value
sgc,bench_pair_rate_pct,100
sgc,cell_area_um2,1.44441e+06
sgc,core_area_um2,9.8403e+06
sgc,die_area_um2,9.89309e+06
sgc,excepted_endpoints,11984
sgc,exceptions,25
sgc,hold_slack_ns,0.096309
sgc,max_delays_ns,55
sgc,period_ns,11.111
sgc,power_mw,44.9456
sgc,setup_slack_ns,0.242501
sgc,synth_cells,72784
sgc,timed_endpoints,78880
sgc,wire_length_um,7.1042e+06
