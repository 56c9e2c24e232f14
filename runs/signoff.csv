name,figure,value
sylvanite_sb,bench_element_latency_cycles,4
sylvanite_sb,bench_idle_end_ns,4984.5
sylvanite_sb,bench_idle_start_ns,433.846
sylvanite_sb,bench_port_elements_per_cycle,1
sylvanite_sb,bench_port_elements_per_cycle_stride64,1
sylvanite_sb,bench_snoop_ack_cycles,5
sylvanite_sb,bench_stream_elements_per_cycle,4
sylvanite_sb,bench_stream_elements_per_cycle_shared_sets,3.9102
sylvanite_sb,bench_workload_end_ns,20084.1
sylvanite_sb,bench_workload_start_ns,1881.48
sylvanite_sb,bench_workload_worst_latency_cycles,20
sylvanite_sb,cell_area_um2,13688
sylvanite_sb,core_area_um2,32221.9
sylvanite_sb,die_area_um2,33823.4
sylvanite_sb,excepted_endpoints,8
sylvanite_sb,exceptions,8
sylvanite_sb,hold_slack_ns,-0.01169
sylvanite_sb,max_delays_ns,1.111
sylvanite_sb,period_ns,1.111
sylvanite_sb,power_mw,63.1467
sylvanite_sb,setup_slack_ns,-0.022513
sylvanite_sb,synth_cells,81384
sylvanite_sb,timed_endpoints,63762
sylvanite_sb,wire_length_um,738498
