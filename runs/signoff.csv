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
