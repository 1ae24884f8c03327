name,figure,value
memtable_engine,bench_cycles_per_op,15.99
memtable_engine,cell_area_um2,14172.1
memtable_engine,core_area_um2,69818.4
memtable_engine,die_area_um2,72258.5
memtable_engine,excepted_endpoints,1018
memtable_engine,exceptions,15
memtable_engine,hold_slack_ns,0.018002
memtable_engine,max_delays_ns,1.072
memtable_engine,period_ns,1.072
memtable_engine,power_mw,113.582
memtable_engine,setup_slack_ns,0.073032
memtable_engine,synth_cells,77441
memtable_engine,timed_endpoints,83934
memtable_engine,wire_length_um,1.02173e+06
memtable_engine-1.1,bench_cycles_per_op,15.99
memtable_engine-1.1,cell_area_um2,14396.4
memtable_engine-1.1,core_area_um2,69818.4
memtable_engine-1.1,die_area_um2,72258.5
memtable_engine-1.1,excepted_endpoints,1018
memtable_engine-1.1,exceptions,15
memtable_engine-1.1,hold_slack_ns,0.018013
memtable_engine-1.1,max_delays_ns,1.072
memtable_engine-1.1,period_ns,1.072
memtable_engine-1.1,power_mw,113.588
memtable_engine-1.1,setup_slack_ns,0.07256
memtable_engine-1.1,synth_cells,77273
memtable_engine-1.1,timed_endpoints,83934
memtable_engine-1.1,wire_length_um,1.02505e+06
memtable_engine-1.2,bench_cycles_per_op,15.99
memtable_engine-1.2,cell_area_um2,14396.4
memtable_engine-1.2,core_area_um2,69818.4
memtable_engine-1.2,die_area_um2,72258.5
memtable_engine-1.2,excepted_endpoints,1018
memtable_engine-1.2,exceptions,15
memtable_engine-1.2,hold_slack_ns,0.018013
memtable_engine-1.2,max_delays_ns,1.072
memtable_engine-1.2,period_ns,1.072
memtable_engine-1.2,power_mw,113.588
memtable_engine-1.2,setup_slack_ns,0.067898
memtable_engine-1.2,synth_cells,77637
memtable_engine-1.2,timed_endpoints,83934
memtable_engine-1.2,wire_length_um,1.02546e+06
memtable_engine_8533,bench_cycles_per_op,15.7
memtable_engine_8533,cell_area_um2,14581.6
memtable_engine_8533,core_area_um2,69818.4
memtable_engine_8533,die_area_um2,72258.5
memtable_engine_8533,excepted_endpoints,1014
memtable_engine_8533,exceptions,15
memtable_engine_8533,hold_slack_ns,0.017911
memtable_engine_8533,max_delays_ns,0.9375
memtable_engine_8533,period_ns,0.9375
memtable_engine_8533,power_mw,120.398
memtable_engine_8533,setup_slack_ns,0.051221
memtable_engine_8533,synth_cells,77890
memtable_engine_8533,timed_endpoints,83932
memtable_engine_8533,wire_length_um,1.00015e+06
