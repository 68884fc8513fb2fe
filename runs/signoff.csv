name,figure,value
sgc,bench_pair_rate_pct,100
sgc,cell_area_um2,1.38964e+06
sgc,core_area_um2,9.8403e+06
sgc,die_area_um2,9.89309e+06
sgc,excepted_endpoints,11997
sgc,exceptions,25
sgc,hold_slack_ns,0.097103
sgc,max_delays_ns,55
sgc,period_ns,11.111
sgc,power_mw,41.6424
sgc,setup_slack_ns,0.913514
sgc,synth_cells,73089
sgc,timed_endpoints,78893
sgc,wire_length_um,6.81575e+06
