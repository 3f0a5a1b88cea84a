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
rqpg-final,bench_cycles,25403
rqpg-final,bench_latency_cycles,12
rqpg-final,bench_packet_mpps,450.045
rqpg-final,bench_packet_mpps_closed_window,450.045
rqpg-final,bench_payload_gbps,450.63
rqpg-final,bench_payload_gbps_ipv4_send_mtu512,409.641
rqpg-final,bench_payload_gbps_ipv4_send_mtu512_window_end_ns,39971.6
rqpg-final,bench_payload_gbps_ipv4_send_mtu512_window_start_ns,37731.8
rqpg-final,bench_payload_gbps_mtu1024,427.562
rqpg-final,bench_payload_gbps_mtu1024_window_end_ns,29912.6
rqpg-final,bench_payload_gbps_mtu1024_window_start_ns,25620.8
rqpg-final,bench_payload_gbps_window_end_ns,20697.9
rqpg-final,bench_payload_gbps_window_start_ns,4409.6
rqpg-final,bench_recycle_packet_mpps,450.045
rqpg-final,cell_area_um2,13640.9
rqpg-final,core_area_um2,44619
rqpg-final,die_area_um2,46574.8
rqpg-final,excepted_endpoints,340
rqpg-final,exceptions,8
rqpg-final,hold_slack_ns,-0.008548
rqpg-final,max_delays_ns,1.111
rqpg-final,period_ns,1.111
rqpg-final,power_mw,70.8547
rqpg-final,setup_slack_ns,0.006603
rqpg-final,synth_cells,76433
rqpg-final,timed_endpoints,73400
rqpg-final,wire_length_um,910477
