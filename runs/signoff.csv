name,figure,value
voq_partition,bench_bist_cycles,2943
voq_partition,bench_cells_per_port_cycle,0.9641
voq_partition,bench_cycles,2699
voq_partition,bench_egress_cells_per_port_cycle,0.9641
voq_partition,bench_fill_cells_all_ports,2864
voq_partition,bench_fill_cells_single_port,2864
voq_partition,bench_hot_queue_cells_per_cycle,0.125
voq_partition,bench_hot_queue_lane0_cells_per_cycle,0.1163
voq_partition,bench_hot_queue_lane1_cells_per_cycle,0.12
voq_partition,bench_hot_queue_lane2_cells_per_cycle,0.1187
voq_partition,bench_hot_queue_lane3_cells_per_cycle,0.1163
voq_partition,bench_ingress_cells_per_port_cycle,0.9686
voq_partition,bench_latency_cycles,18
voq_partition,bench_workload_end_ns,2747.5
voq_partition,bench_workload_start_ns,613.5
voq_partition,cell_area_um2,3681.04
voq_partition,core_area_um2,25617.2
voq_partition,die_area_um2,26323.1
voq_partition,excepted_endpoints,0
voq_partition,exceptions,5
voq_partition,hold_slack_ns,0.00816
voq_partition,period_ns,1.067
voq_partition,power_mw,40.5479
voq_partition,setup_slack_ns,0.014269
voq_partition,synth_cells,19622
voq_partition,timed_endpoints,31082
voq_partition,wire_length_um,406552
