name,figure,value
bds_port,bench_line_gbps,190
bds_port,bench_slot_latency_cycles,6
bds_port,cell_area_um2,2782.87
bds_port,core_area_um2,4105.09
bds_port,die_area_um2,4403.65
bds_port,excepted_endpoints,1740
bds_port,exceptions,10
bds_port,hold_slack_ns,0.00438
bds_port,max_delays_ns,10.8889
bds_port,period_ns,0.8889
bds_port,power_mw,4.92645
bds_port,setup_slack_ns,0.053097
bds_port,synth_cells,11989
bds_port,timed_endpoints,19422
bds_port,wire_length_um,73967.4
bds_port_prepare_ahead,bench_line_gbps,190
bds_port_prepare_ahead,bench_seq_drain_ns,52
bds_port_prepare_ahead,bench_seq_fall_drain_ns,56.5
bds_port_prepare_ahead,bench_slot_latency_cycles,6
bds_port_prepare_ahead,cell_area_um2,2784.93
bds_port_prepare_ahead,core_area_um2,4105.09
bds_port_prepare_ahead,die_area_um2,4403.65
bds_port_prepare_ahead,excepted_endpoints,1624
bds_port_prepare_ahead,exceptions,10
bds_port_prepare_ahead,hold_slack_ns,0.006859
bds_port_prepare_ahead,max_delays_ns,10.8889
bds_port_prepare_ahead,period_ns,0.8889
bds_port_prepare_ahead,power_mw,4.93963
bds_port_prepare_ahead,setup_slack_ns,0.073138
bds_port_prepare_ahead,synth_cells,12125
bds_port_prepare_ahead,timed_endpoints,19394
bds_port_prepare_ahead,wire_length_um,74744.4
bds_port_reset_idle,bench_line_gbps,190
bds_port_reset_idle,bench_seq_drain_ns,52
bds_port_reset_idle,bench_seq_fall_drain_ns,56.4
bds_port_reset_idle,bench_slot_latency_cycles,6
bds_port_reset_idle,cell_area_um2,2782.96
bds_port_reset_idle,core_area_um2,4105.09
bds_port_reset_idle,die_area_um2,4403.65
bds_port_reset_idle,excepted_endpoints,1644
bds_port_reset_idle,exceptions,10
bds_port_reset_idle,hold_slack_ns,0.00437
bds_port_reset_idle,max_delays_ns,10.8889
bds_port_reset_idle,period_ns,0.8889
bds_port_reset_idle,power_mw,4.92651
bds_port_reset_idle,setup_slack_ns,0.053097
bds_port_reset_idle,synth_cells,12021
bds_port_reset_idle,timed_endpoints,19398
bds_port_reset_idle,wire_length_um,73995.2
kamakura_bds,bench_line_gbps,190
kamakura_bds,bench_slot_latency_cycles,6
kamakura_bds,cell_area_um2,8884.56
kamakura_bds,core_area_um2,62193.6
kamakura_bds,die_area_um2,62752.2
kamakura_bds,excepted_endpoints,22340
kamakura_bds,exceptions,13
kamakura_bds,hold_slack_ns,0.003181
kamakura_bds,max_delays_ns,12.6667
kamakura_bds,multicycles,-1
kamakura_bds,period_ns,0.8889
kamakura_bds,power_mw,125.967
kamakura_bds,setup_slack_ns,0.004137
kamakura_bds,synth_cells,43035
kamakura_bds,timed_endpoints,50294
kamakura_bds,wire_length_um,596649
kamakura_bds_axil_last_edge,bench_line_gbps,190
kamakura_bds_axil_last_edge,bench_seq_drain_ns,52
kamakura_bds_axil_last_edge,bench_seq_fall_drain_ns,56.4
kamakura_bds_axil_last_edge,bench_slot_latency_cycles,6
kamakura_bds_axil_last_edge,cell_area_um2,8893.89
kamakura_bds_axil_last_edge,core_area_um2,62193.6
kamakura_bds_axil_last_edge,die_area_um2,62752.2
kamakura_bds_axil_last_edge,excepted_endpoints,22362
kamakura_bds_axil_last_edge,exceptions,22
kamakura_bds_axil_last_edge,hold_slack_ns,0.003181
kamakura_bds_axil_last_edge,max_delays_ns,12.6667
kamakura_bds_axil_last_edge,multicycles,2
kamakura_bds_axil_last_edge,period_ns,0.8889
kamakura_bds_axil_last_edge,power_mw,126.042
kamakura_bds_axil_last_edge,setup_slack_ns,0.004137
kamakura_bds_axil_last_edge,synth_cells,43357
kamakura_bds_axil_last_edge,timed_endpoints,50296
kamakura_bds_axil_last_edge,wire_length_um,598825
kamakura_bds_handshake_reset,bench_line_gbps,190
kamakura_bds_handshake_reset,bench_seq_drain_ns,52
kamakura_bds_handshake_reset,bench_seq_fall_drain_ns,58.8
kamakura_bds_handshake_reset,bench_slot_latency_cycles,6
kamakura_bds_handshake_reset,cell_area_um2,8895.32
kamakura_bds_handshake_reset,core_area_um2,62193.6
kamakura_bds_handshake_reset,die_area_um2,62752.2
kamakura_bds_handshake_reset,excepted_endpoints,22392
kamakura_bds_handshake_reset,exceptions,22
kamakura_bds_handshake_reset,hold_slack_ns,0.003181
kamakura_bds_handshake_reset,max_delays_ns,12.6667
kamakura_bds_handshake_reset,multicycles,2
kamakura_bds_handshake_reset,period_ns,0.8889
kamakura_bds_handshake_reset,power_mw,126.043
kamakura_bds_handshake_reset,setup_slack_ns,0.004137
kamakura_bds_handshake_reset,synth_cells,43401
kamakura_bds_handshake_reset,timed_endpoints,50294
kamakura_bds_handshake_reset,wire_length_um,598834
kamakura_bds_prepare_ahead,bench_line_gbps,190
kamakura_bds_prepare_ahead,bench_seq_drain_ns,52
kamakura_bds_prepare_ahead,bench_seq_fall_drain_ns,56.5
kamakura_bds_prepare_ahead,bench_slot_latency_cycles,6
kamakura_bds_prepare_ahead,cell_area_um2,8892.76
kamakura_bds_prepare_ahead,core_area_um2,62193.6
kamakura_bds_prepare_ahead,die_area_um2,62752.2
kamakura_bds_prepare_ahead,excepted_endpoints,22340
kamakura_bds_prepare_ahead,exceptions,13
kamakura_bds_prepare_ahead,hold_slack_ns,0.003181
kamakura_bds_prepare_ahead,max_delays_ns,12.6667
kamakura_bds_prepare_ahead,multicycles,-1
kamakura_bds_prepare_ahead,period_ns,0.8889
kamakura_bds_prepare_ahead,power_mw,126.042
kamakura_bds_prepare_ahead,setup_slack_ns,0.004137
kamakura_bds_prepare_ahead,synth_cells,42804
kamakura_bds_prepare_ahead,timed_endpoints,50294
kamakura_bds_prepare_ahead,wire_length_um,598653
kamakura_bds_reset_idle,bench_line_gbps,190
kamakura_bds_reset_idle,bench_seq_drain_ns,52
kamakura_bds_reset_idle,bench_seq_fall_drain_ns,56.4
kamakura_bds_reset_idle,bench_slot_latency_cycles,6
kamakura_bds_reset_idle,cell_area_um2,8892.76
kamakura_bds_reset_idle,core_area_um2,62193.6
kamakura_bds_reset_idle,die_area_um2,62752.2
kamakura_bds_reset_idle,excepted_endpoints,22340
kamakura_bds_reset_idle,exceptions,13
kamakura_bds_reset_idle,hold_slack_ns,0.003181
kamakura_bds_reset_idle,max_delays_ns,12.6667
kamakura_bds_reset_idle,multicycles,-1
kamakura_bds_reset_idle,period_ns,0.8889
kamakura_bds_reset_idle,power_mw,125.971
kamakura_bds_reset_idle,setup_slack_ns,0.004137
kamakura_bds_reset_idle,synth_cells,42804
kamakura_bds_reset_idle,timed_endpoints,50294
kamakura_bds_reset_idle,wire_length_um,598653
kamakura_bds_seq_state,bench_line_gbps,190
kamakura_bds_seq_state,bench_seq_drain_ns,52
kamakura_bds_seq_state,bench_seq_fall_drain_ns,56.4
kamakura_bds_seq_state,bench_slot_latency_cycles,6
kamakura_bds_seq_state,cell_area_um2,8892.76
kamakura_bds_seq_state,core_area_um2,62193.6
kamakura_bds_seq_state,die_area_um2,62752.2
kamakura_bds_seq_state,excepted_endpoints,22340
kamakura_bds_seq_state,exceptions,13
kamakura_bds_seq_state,hold_slack_ns,0.003181
kamakura_bds_seq_state,max_delays_ns,12.6667
kamakura_bds_seq_state,multicycles,-1
kamakura_bds_seq_state,period_ns,0.8889
kamakura_bds_seq_state,power_mw,125.971
kamakura_bds_seq_state,setup_slack_ns,0.004137
kamakura_bds_seq_state,synth_cells,42804
kamakura_bds_seq_state,timed_endpoints,50294
kamakura_bds_seq_state,wire_length_um,598653
