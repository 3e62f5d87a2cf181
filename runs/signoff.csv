name,figure,value
xgtc_rx,bench_max_latency_cycles,14
xgtc_rx,bench_sustained_load_pct,62
xgtc_rx,cell_area_um2,33929.5
xgtc_rx,core_area_um2,69695.8
xgtc_rx,die_area_um2,72058.7
xgtc_rx,die_aspect,1.58783
xgtc_rx,excepted_endpoints,332
xgtc_rx,exceptions,14
xgtc_rx,hold_slack_ns,0.004141
xgtc_rx,max_delays_ns,1
xgtc_rx,period_ns,1
xgtc_rx,power_mw,89.7976
xgtc_rx,setup_slack_ns,0.030395
xgtc_rx,synth_cells,152567
xgtc_rx,timed_endpoints,194222
xgtc_rx,wire_length_um,1.76224e+06
