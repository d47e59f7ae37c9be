name,figure,value
organza_icr,bench_busy_from_ns,61863
organza_icr,bench_busy_to_ns,466745
organza_icr,bench_frame_cycles,9455
organza_icr,bench_peak_from_ns,219787
organza_icr,bench_peak_to_ns,226427
organza_icr,cell_area_um2,970198
organza_icr,core_area_um2,3.88351e+06
organza_icr,die_area_um2,4.05997e+06
organza_icr,excepted_endpoints,32922
organza_icr,exceptions,16
organza_icr,hold_slack_ns,0.023877
organza_icr,max_delays_ns,7.14
organza_icr,period_ns,7.14
organza_icr,power_mw,71.6013
organza_icr,setup_slack_ns,0.214897
organza_icr,synth_cells,43772
organza_icr,timed_endpoints,77165
organza_icr,wire_length_um,3.9117e+06
organza_icr_eco,bench_busy_from_ns,61863
organza_icr_eco,bench_busy_to_ns,466745
organza_icr_eco,bench_frame_cycles,9455
organza_icr_eco,bench_peak_from_ns,219787
organza_icr_eco,bench_peak_to_ns,226427
organza_icr_eco,cell_area_um2,970198
organza_icr_eco,core_area_um2,3.88351e+06
organza_icr_eco,die_area_um2,4.05997e+06
organza_icr_eco,excepted_endpoints,32946
organza_icr_eco,exceptions,16
organza_icr_eco,hold_slack_ns,0.023877
organza_icr_eco,max_delays_ns,7.14
organza_icr_eco,period_ns,7.14
organza_icr_eco,power_mw,71.6197
organza_icr_eco,setup_slack_ns,0.194484
organza_icr_eco,synth_cells,56361
organza_icr_eco,timed_endpoints,77201
organza_icr_eco,wire_length_um,3.9321e+06
