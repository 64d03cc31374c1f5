name,figure,value
vega_engine,bench_sweep_cycles,2540
vega_engine,cell_area_um2,9099.22
vega_engine,core_area_um2,39325.8
vega_engine,die_area_um2,41094.8
vega_engine,excepted_endpoints,1132
vega_engine,exceptions,13
vega_engine,hold_slack_ns,0.007244
vega_engine,max_delays_ns,1.052
vega_engine,period_ns,1.052
vega_engine,power_mw,167.117
vega_engine,setup_slack_ns,0.026575
vega_engine,synth_cells,61500
vega_engine,timed_endpoints,41244
vega_engine,wire_length_um,539574
vega_engine_revb,bench_sweep_cycles,2540
vega_engine_revb,cell_area_um2,9114.02
vega_engine_revb,core_area_um2,39325.8
vega_engine_revb,die_area_um2,41094.8
vega_engine_revb,excepted_endpoints,1132
vega_engine_revb,exceptions,13
vega_engine_revb,hold_slack_ns,0.006839
vega_engine_revb,max_delays_ns,1.052
vega_engine_revb,period_ns,1.052
vega_engine_revb,power_mw,167.142
vega_engine_revb,setup_slack_ns,0.02484
vega_engine_revb,synth_cells,61579
vega_engine_revb,timed_endpoints,41260
vega_engine_revb,wire_length_um,541342
