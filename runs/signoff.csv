name,figure,value
aisne_mc,bench_idle_end_ns,10541
aisne_mc,bench_idle_power_down_pct,95
aisne_mc,bench_idle_start_ns,9041
aisne_mc,bench_read_stream_pct,90
aisne_mc,bench_stream_end_ns,6593
aisne_mc,bench_stream_start_ns,893
aisne_mc,cell_area_um2,21497.8
aisne_mc,core_area_um2,146802
aisne_mc,die_area_um2,150404
aisne_mc,excepted_endpoints,34985
aisne_mc,exceptions,22
aisne_mc,hold_slack_ns,0.011266
aisne_mc,max_delays_ns,1
aisne_mc,period_ns,1.25
aisne_mc,power_mw,437.449
aisne_mc,setup_slack_ns,0.019162
aisne_mc,synth_cells,85254
aisne_mc,timed_endpoints,103324
aisne_mc,wire_length_um,1.75958e+06
mc_channel,bench_idle_end_ns,10541
mc_channel,bench_idle_power_down_pct,95
mc_channel,bench_idle_start_ns,9041
mc_channel,bench_read_stream_pct,90
mc_channel,bench_stream_end_ns,6593
mc_channel,bench_stream_start_ns,893
mc_channel,cell_area_um2,5829.7
mc_channel,core_area_um2,9375.3
mc_channel,die_area_um2,9603.2
mc_channel,excepted_endpoints,0
mc_channel,exceptions,2
mc_channel,hold_slack_ns,0.0077
mc_channel,period_ns,1.25
mc_channel,power_mw,9.1872
mc_channel,setup_slack_ns,0.059643
mc_channel,synth_cells,33767
mc_channel,timed_endpoints,30008
mc_channel,wire_length_um,294924
