name,figure,value
xgtc_rx,bench_max_latency_cycles,14
xgtc_rx,bench_sustained_load_pct,62
xgtc_rx,cell_area_um2,33046.1
xgtc_rx,core_area_um2,67815.2
xgtc_rx,die_area_um2,70145.9
xgtc_rx,die_aspect,1.58562
xgtc_rx,excepted_endpoints,332
xgtc_rx,exceptions,14
xgtc_rx,hold_slack_ns,0.006472
xgtc_rx,max_delays_ns,1
xgtc_rx,period_ns,1
xgtc_rx,power_mw,88.9386
xgtc_rx,setup_slack_ns,0.054603
xgtc_rx,synth_cells,146995
xgtc_rx,timed_endpoints,192316
xgtc_rx,wire_length_um,1.67747e+06
