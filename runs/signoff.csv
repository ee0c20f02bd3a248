name,figure,value
wlp_port,bench_records_per_cycle,8
wlp_port,cell_area_um2,3710.8
wlp_port,core_area_um2,7129
wlp_port,die_area_um2,7498.6
wlp_port,excepted_endpoints,1206
wlp_port,exceptions,16
wlp_port,hold_slack_ns,0.009142
wlp_port,max_delays_ns,0.8
wlp_port,period_ns,0.94
wlp_port,power_mw,8.2163
wlp_port,setup_slack_ns,0.006924
wlp_port,synth_cells,20213
wlp_port,timed_endpoints,21722
wlp_port,wire_length_um,119070
wlp_top,bench_records_per_cycle,8
wlp_top,cell_area_um2,5297.13
wlp_top,core_area_um2,75731.4
wlp_top,die_area_um2,75915
wlp_top,excepted_endpoints,40
wlp_top,exceptions,8
wlp_top,hold_slack_ns,-0.046417
wlp_top,max_delays_ns,0.8
wlp_top,period_ns,0.94
wlp_top,power_mw,104.85
wlp_top,setup_slack_ns,-0.108654
wlp_top,synth_cells,25976
wlp_top,timed_endpoints,35296
wlp_top,wire_length_um,495872
