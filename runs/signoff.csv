name,figure,value
cdp_channel,bench_gpixel_per_s,11.985
cdp_channel,bench_latency_cycles,10
cdp_channel,cell_area_um2,2034.39
cdp_channel,core_area_um2,5784.18
cdp_channel,die_area_um2,6124.77
cdp_channel,excepted_endpoints,714
cdp_channel,exceptions,37
cdp_channel,hold_slack_ns,0.005594
cdp_channel,max_delays_ns,12.25
cdp_channel,period_ns,1
cdp_channel,power_mw,26.4792
cdp_channel,setup_slack_ns,0.004327
cdp_channel,synth_cells,12541
cdp_channel,timed_endpoints,7446
cdp_channel,wire_length_um,85730.5
cdp_channel_handshake,bench_gpixel_per_s,11.985
cdp_channel_handshake,bench_latency_cycles,10
cdp_channel_handshake,cell_area_um2,2039.54
cdp_channel_handshake,core_area_um2,5784.18
cdp_channel_handshake,die_area_um2,6124.77
cdp_channel_handshake,excepted_endpoints,736
cdp_channel_handshake,exceptions,43
cdp_channel_handshake,hold_slack_ns,0.0083
cdp_channel_handshake,max_delays_ns,12.25
cdp_channel_handshake,period_ns,1
cdp_channel_handshake,power_mw,26.17
cdp_channel_handshake,setup_slack_ns,0.004102
cdp_channel_handshake,synth_cells,12158
cdp_channel_handshake,timed_endpoints,7493
cdp_channel_handshake,wire_length_um,86202.5
cdp_channel_handshake_run,bench_gpixel_per_s,11.985
cdp_channel_handshake_run,bench_latency_cycles,10
cdp_channel_handshake_run,cell_area_um2,2039.54
cdp_channel_handshake_run,core_area_um2,5784.18
cdp_channel_handshake_run,die_area_um2,6124.77
cdp_channel_handshake_run,excepted_endpoints,736
cdp_channel_handshake_run,exceptions,43
cdp_channel_handshake_run,hold_slack_ns,0.0083
cdp_channel_handshake_run,max_delays_ns,12.25
cdp_channel_handshake_run,period_ns,1
cdp_channel_handshake_run,power_mw,17.4783
cdp_channel_handshake_run,setup_slack_ns,0.004102
cdp_channel_handshake_run,synth_cells,12158
cdp_channel_handshake_run,timed_endpoints,7493
cdp_channel_handshake_run,wire_length_um,86202.5
cdp_channel_power,bench_gpixel_per_s,11.985
cdp_channel_power,bench_latency_cycles,10
cdp_channel_power,cell_area_um2,2037.96
cdp_channel_power,core_area_um2,5784.18
cdp_channel_power,die_area_um2,6124.77
cdp_channel_power,excepted_endpoints,730
cdp_channel_power,exceptions,43
cdp_channel_power,hold_slack_ns,0.005711
cdp_channel_power,max_delays_ns,12.25
cdp_channel_power,period_ns,1
cdp_channel_power,power_mw,26.161
cdp_channel_power,setup_slack_ns,0.001888
cdp_channel_power,synth_cells,12563
cdp_channel_power,timed_endpoints,7481
cdp_channel_power,wire_length_um,85987.5
cdp_channel_power_run,bench_gpixel_per_s,11.985
cdp_channel_power_run,bench_latency_cycles,10
cdp_channel_power_run,cell_area_um2,2037.96
cdp_channel_power_run,core_area_um2,5784.18
cdp_channel_power_run,die_area_um2,6124.77
cdp_channel_power_run,excepted_endpoints,730
cdp_channel_power_run,exceptions,43
cdp_channel_power_run,hold_slack_ns,0.005711
cdp_channel_power_run,max_delays_ns,12.25
cdp_channel_power_run,period_ns,1
cdp_channel_power_run,power_mw,17.473
cdp_channel_power_run,setup_slack_ns,0.001888
cdp_channel_power_run,synth_cells,12563
cdp_channel_power_run,timed_endpoints,7481
cdp_channel_power_run,wire_length_um,85987.5
cdp_channel_ring_mux,bench_gpixel_per_s,11.985
cdp_channel_ring_mux,bench_latency_cycles,10
cdp_channel_ring_mux,cell_area_um2,2037.38
cdp_channel_ring_mux,core_area_um2,5784.18
cdp_channel_ring_mux,die_area_um2,6124.77
cdp_channel_ring_mux,excepted_endpoints,730
cdp_channel_ring_mux,exceptions,43
cdp_channel_ring_mux,hold_slack_ns,0.007231
cdp_channel_ring_mux,max_delays_ns,12.25
cdp_channel_ring_mux,period_ns,1
cdp_channel_ring_mux,power_mw,26.4807
cdp_channel_ring_mux,setup_slack_ns,0.001105
cdp_channel_ring_mux,synth_cells,12559
cdp_channel_ring_mux,timed_endpoints,7469
cdp_channel_ring_mux,wire_length_um,85893.1
greiz_cdp,bench_gpixel_per_s,11.985
greiz_cdp,bench_latency_cycles,10
greiz_cdp,cell_area_um2,1181.11
greiz_cdp,core_area_um2,59526.1
greiz_cdp,die_area_um2,61222
greiz_cdp,excepted_endpoints,800
greiz_cdp,exceptions,45
greiz_cdp,hold_slack_ns,0.011468
greiz_cdp,max_delays_ns,12.25
greiz_cdp,period_ns,1
greiz_cdp,power_mw,138.778
greiz_cdp,setup_slack_ns,0.159781
greiz_cdp,synth_cells,7731
greiz_cdp,timed_endpoints,7742
greiz_cdp,wire_length_um,137367
greiz_cdp_handshake,bench_gpixel_per_s,11.985
greiz_cdp_handshake,bench_latency_cycles,10
greiz_cdp_handshake,cell_area_um2,1186.93
greiz_cdp_handshake,core_area_um2,59526.1
greiz_cdp_handshake,die_area_um2,61222
greiz_cdp_handshake,excepted_endpoints,822
greiz_cdp_handshake,exceptions,51
greiz_cdp_handshake,hold_slack_ns,0.008549
greiz_cdp_handshake,max_delays_ns,12.25
greiz_cdp_handshake,period_ns,1
greiz_cdp_handshake,power_mw,126.976
greiz_cdp_handshake,setup_slack_ns,0.151134
greiz_cdp_handshake,synth_cells,7787
greiz_cdp_handshake,timed_endpoints,7789
greiz_cdp_handshake,wire_length_um,137807
greiz_cdp_handshake_run,bench_gpixel_per_s,11.985
greiz_cdp_handshake_run,bench_latency_cycles,10
greiz_cdp_handshake_run,cell_area_um2,1186.93
greiz_cdp_handshake_run,core_area_um2,59526.1
greiz_cdp_handshake_run,die_area_um2,61222
greiz_cdp_handshake_run,excepted_endpoints,822
greiz_cdp_handshake_run,exceptions,51
greiz_cdp_handshake_run,hold_slack_ns,0.008549
greiz_cdp_handshake_run,max_delays_ns,12.25
greiz_cdp_handshake_run,period_ns,1
greiz_cdp_handshake_run,power_mw,92.0352
greiz_cdp_handshake_run,setup_slack_ns,0.151134
greiz_cdp_handshake_run,synth_cells,7787
greiz_cdp_handshake_run,timed_endpoints,7789
greiz_cdp_handshake_run,wire_length_um,137807
greiz_cdp_power,bench_gpixel_per_s,11.985
greiz_cdp_power,bench_latency_cycles,10
greiz_cdp_power,cell_area_um2,1184.93
greiz_cdp_power,core_area_um2,59526.1
greiz_cdp_power,die_area_um2,61222
greiz_cdp_power,excepted_endpoints,816
greiz_cdp_power,exceptions,51
greiz_cdp_power,hold_slack_ns,0.00647
greiz_cdp_power,max_delays_ns,12.25
greiz_cdp_power,period_ns,1
greiz_cdp_power,power_mw,126.943
greiz_cdp_power,setup_slack_ns,0.154539
greiz_cdp_power,synth_cells,7753
greiz_cdp_power,timed_endpoints,7777
greiz_cdp_power,wire_length_um,137660
greiz_cdp_power_run,bench_gpixel_per_s,11.985
greiz_cdp_power_run,bench_latency_cycles,10
greiz_cdp_power_run,cell_area_um2,1184.93
greiz_cdp_power_run,core_area_um2,59526.1
greiz_cdp_power_run,die_area_um2,61222
greiz_cdp_power_run,excepted_endpoints,816
greiz_cdp_power_run,exceptions,51
greiz_cdp_power_run,hold_slack_ns,0.00647
greiz_cdp_power_run,max_delays_ns,12.25
greiz_cdp_power_run,period_ns,1
greiz_cdp_power_run,power_mw,92.0174
greiz_cdp_power_run,setup_slack_ns,0.154539
greiz_cdp_power_run,synth_cells,7753
greiz_cdp_power_run,timed_endpoints,7777
greiz_cdp_power_run,wire_length_um,137660
greiz_cdp_ring_mux,bench_gpixel_per_s,11.985
greiz_cdp_ring_mux,bench_latency_cycles,10
greiz_cdp_ring_mux,cell_area_um2,1184.35
greiz_cdp_ring_mux,core_area_um2,59526.1
greiz_cdp_ring_mux,die_area_um2,61222
greiz_cdp_ring_mux,excepted_endpoints,816
greiz_cdp_ring_mux,exceptions,51
greiz_cdp_ring_mux,hold_slack_ns,0.008688
greiz_cdp_ring_mux,max_delays_ns,12.25
greiz_cdp_ring_mux,period_ns,1
greiz_cdp_ring_mux,power_mw,138.777
greiz_cdp_ring_mux,setup_slack_ns,0.152508
greiz_cdp_ring_mux,synth_cells,7749
greiz_cdp_ring_mux,timed_endpoints,7765
greiz_cdp_ring_mux,wire_length_um,137586
