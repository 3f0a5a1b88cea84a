name,figure,value
rqpg,bench_cycles,25403
rqpg,bench_latency_cycles,12
rqpg,bench_packet_mpps,450.045
rqpg,bench_packet_mpps_closed_window,450.045
rqpg,bench_payload_gbps,450.63
rqpg,bench_payload_gbps_ipv4_send_mtu512,409.641
rqpg,bench_payload_gbps_ipv4_send_mtu512_window_end_ns,17941.5
rqpg,bench_payload_gbps_ipv4_send_mtu512_window_start_ns,15701.8
rqpg,bench_payload_gbps_mtu1024,416.038
rqpg,bench_payload_gbps_mtu1024_window_end_ns,7903.7
rqpg,bench_payload_gbps_mtu1024_window_start_ns,3493
rqpg,bench_payload_gbps_window_end_ns,20697.9
rqpg,bench_payload_gbps_window_start_ns,4409.6
rqpg,cell_area_um2,12180.6
rqpg,core_area_um2,44619
rqpg,die_area_um2,46574.8
rqpg,excepted_endpoints,340
rqpg,exceptions,8
rqpg,hold_slack_ns,0.006092
rqpg,max_delays_ns,1.111
rqpg,period_ns,1.111
rqpg,power_mw,71.6729
rqpg,setup_slack_ns,0.017794
rqpg,synth_cells,68045
rqpg,timed_endpoints,66352
rqpg,wire_length_um,911548
