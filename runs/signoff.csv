name,figure,value
vychegda_str,bench_cycles,18457
vychegda_str,bench_evm_rms_pct,3.04
vychegda_str,bench_loop_latency_cycles,21
vychegda_str,bench_loop_response_cycles,25
vychegda_str,bench_out_mbaud,1463.5
vychegda_str,bench_steady_end_ns,14094.4
vychegda_str,bench_steady_start_ns,1876.5
vychegda_str,bench_symbols,18792
vychegda_str,cell_area_um2,15953.3
vychegda_str,core_area_um2,40861.1
vychegda_str,die_area_um2,42642
vychegda_str,excepted_endpoints,7434
vychegda_str,exceptions,19
vychegda_str,hold_slack_ns,0.002007
vychegda_str,max_delays_ns,5.8889
vychegda_str,period_ns,0.8889
vychegda_str,power_mw,103.956
vychegda_str,setup_slack_ns,0.007633
vychegda_str,synth_cells,113611
vychegda_str,timed_endpoints,54319
vychegda_str,wire_length_um,608496
