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
