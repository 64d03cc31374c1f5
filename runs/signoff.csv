name,figure,value
vega_engine,bench_sweep_cycles,2540
vega_engine,cell_area_um2,9113
vega_engine,core_area_um2,39325.8
vega_engine,die_area_um2,41094.8
vega_engine,excepted_endpoints,1132
vega_engine,exceptions,13
vega_engine,hold_slack_ns,0.006675
vega_engine,max_delays_ns,1.052
vega_engine,period_ns,1.052
vega_engine,power_mw,167.133
vega_engine,setup_slack_ns,0.020242
vega_engine,synth_cells,61500
vega_engine,timed_endpoints,41244
vega_engine,wire_length_um,541178
vega_engine_revb,bench_sweep_cycles,2540
vega_engine_revb,cell_area_um2,9128.1
vega_engine_revb,core_area_um2,39325.8
vega_engine_revb,die_area_um2,41094.8
vega_engine_revb,excepted_endpoints,1132
vega_engine_revb,exceptions,13
vega_engine_revb,hold_slack_ns,0.007315
vega_engine_revb,max_delays_ns,1.052
vega_engine_revb,period_ns,1.052
vega_engine_revb,power_mw,167.161
vega_engine_revb,setup_slack_ns,0.011919
vega_engine_revb,synth_cells,61579
vega_engine_revb,timed_endpoints,41260
vega_engine_revb,wire_length_um,542862
