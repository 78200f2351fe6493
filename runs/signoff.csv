name,figure,value
tsu_port,bench_record_rate_pct,100
tsu_port,bench_tag_latency_ns,10.765
tsu_port,bench_tag_rate_pct,100
tsu_port,cell_area_um2,5147.57
tsu_port,core_area_um2,8479.26
tsu_port,die_area_um2,8920.63
tsu_port,excepted_endpoints,3744
tsu_port,exceptions,22
tsu_port,hold_slack_ns,0.002801
tsu_port,max_delays_ns,0.941
tsu_port,period_ns,0.941
tsu_port,power_mw,3.54674
tsu_port,setup_slack_ns,0.028546
tsu_port,synth_cells,30492
tsu_port,timed_endpoints,30232
tsu_port,wire_length_um,179016
tsu_tile,bench_record_rate_pct,100
tsu_tile,bench_tag_latency_ns,10.765
tsu_tile,bench_tag_rate_pct,100
tsu_tile,cell_area_um2,4329.74
tsu_tile,core_area_um2,84912.1
tsu_tile,die_area_um2,86548.5
tsu_tile,excepted_endpoints,12170
tsu_tile,exceptions,38
tsu_tile,hold_slack_ns,-0.03406
tsu_tile,max_delays_ns,0.941
tsu_tile,period_ns,0.941
tsu_tile,power_mw,43.8192
tsu_tile,setup_slack_ns,0.004226
tsu_tile,synth_cells,17918
tsu_tile,timed_endpoints,28592
tsu_tile,wire_length_um,520023
