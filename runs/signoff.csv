name,figure,value
xgtc_rx,bench_max_latency_cycles,14
xgtc_rx,bench_sustained_load_pct,62
xgtc_rx,cell_area_um2,35902.2
xgtc_rx,core_area_um2,72426.9
xgtc_rx,die_area_um2,74835.3
xgtc_rx,die_aspect,1.58806
xgtc_rx,excepted_endpoints,332
xgtc_rx,exceptions,14
xgtc_rx,hold_slack_ns,0.004617
xgtc_rx,max_delays_ns,1
xgtc_rx,period_ns,1
xgtc_rx,power_mw,92.0879
xgtc_rx,setup_slack_ns,0.039545
xgtc_rx,synth_cells,163580
xgtc_rx,timed_endpoints,201126
xgtc_rx,wire_length_um,1.79887e+06
