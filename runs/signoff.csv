name,figure,value
xgtc_rx,bench_max_latency_cycles,14
xgtc_rx,bench_sustained_load_pct,62
xgtc_rx,cell_area_um2,35023.6
xgtc_rx,core_area_um2,70872.8
xgtc_rx,die_area_um2,73255.1
xgtc_rx,die_aspect,1.58593
xgtc_rx,excepted_endpoints,332
xgtc_rx,exceptions,14
xgtc_rx,hold_slack_ns,0.008682
xgtc_rx,max_delays_ns,1
xgtc_rx,period_ns,1
xgtc_rx,power_mw,90.7123
xgtc_rx,setup_slack_ns,0.014538
xgtc_rx,synth_cells,156812
xgtc_rx,timed_endpoints,196612
xgtc_rx,wire_length_um,1.80158e+06
