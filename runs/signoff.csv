name,figure,value
vega_engine,bench_sweep_cycles,2538
vega_engine,cell_area_um2,9111.87
vega_engine,core_area_um2,39325.8
vega_engine,die_area_um2,41094.8
vega_engine,excepted_endpoints,1132
vega_engine,exceptions,13
vega_engine,hold_slack_ns,0.005988
vega_engine,max_delays_ns,1.176
vega_engine,period_ns,1.176
vega_engine,power_mw,163.491
vega_engine,setup_slack_ns,0.022234
vega_engine,synth_cells,62444
vega_engine,timed_endpoints,39933
vega_engine,wire_length_um,531640
vega_engine_revb,bench_sweep_cycles,2538
vega_engine_revb,cell_area_um2,9126.34
vega_engine_revb,core_area_um2,39325.8
vega_engine_revb,die_area_um2,41094.8
vega_engine_revb,excepted_endpoints,1132
vega_engine_revb,exceptions,13
vega_engine_revb,hold_slack_ns,0.005367
vega_engine_revb,max_delays_ns,1.176
vega_engine_revb,period_ns,1.176
vega_engine_revb,power_mw,163.511
vega_engine_revb,setup_slack_ns,0.022673
vega_engine_revb,synth_cells,62507
vega_engine_revb,timed_endpoints,39949
vega_engine_revb,wire_length_um,533427
