name,figure,value
organza_icr,bench_busy_from_ns,61863
organza_icr,bench_busy_to_ns,428791
organza_icr,bench_frame_cycles,9455
organza_icr,bench_peak_from_ns,204997
organza_icr,bench_peak_to_ns,210809
organza_icr,cell_area_um2,982616
organza_icr,core_area_um2,3.88351e+06
organza_icr,die_area_um2,4.05997e+06
organza_icr,excepted_endpoints,32118
organza_icr,exceptions,16
organza_icr,hold_slack_ns,0.091744
organza_icr,max_delays_ns,6.25
organza_icr,period_ns,6.25
organza_icr,power_mw,80.5196
organza_icr,setup_slack_ns,0.191769
organza_icr,synth_cells,44055
organza_icr,timed_endpoints,77276
organza_icr,wire_length_um,3.97895e+06
