name,figure,value
sylvanite_sb,bench_element_latency_cycles,4
sylvanite_sb,bench_idle_end_ns,4986.72
sylvanite_sb,bench_idle_start_ns,436.068
sylvanite_sb,bench_port_elements_per_cycle,1
sylvanite_sb,bench_port_elements_per_cycle_stride64,1
sylvanite_sb,bench_sets_eight_barrier_cycles,790
sylvanite_sb,bench_sets_five_barrier_cycles,662
sylvanite_sb,bench_snoop_ack_cycles,5
sylvanite_sb,bench_steady_elements_per_cycle,4
sylvanite_sb,bench_steady_fastest_port_elements_per_cycle,0.5042
sylvanite_sb,bench_steady_slowest_port_elements_per_cycle,0.4893
sylvanite_sb,bench_stream_elements_per_cycle,4
sylvanite_sb,bench_stream_elements_per_cycle_shared_sets,3.9092
sylvanite_sb,bench_workload_end_ns,20086.3
sylvanite_sb,bench_workload_start_ns,1883.7
sylvanite_sb,bench_workload_worst_latency_cycles,20
sylvanite_sb,cell_area_um2,14416.3
sylvanite_sb,core_area_um2,32491.6
sylvanite_sb,die_area_um2,33452.3
sylvanite_sb,excepted_endpoints,8
sylvanite_sb,exceptions,8
sylvanite_sb,hold_slack_ns,0.003647
sylvanite_sb,max_delays_ns,1.111
sylvanite_sb,period_ns,1.111
sylvanite_sb,power_mw,58.4291
sylvanite_sb,setup_slack_ns,-0.053071
sylvanite_sb,synth_cells,80472
sylvanite_sb,timed_endpoints,67422
sylvanite_sb,wire_length_um,856798
