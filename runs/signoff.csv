name,figure,value
mmtp,bench_hits_per_cycle,8
mmtp,bench_latency_cycles,35
mmtp,bench_traffic_end_ns,8034.7
mmtp,bench_traffic_start_ns,6038.3
mmtp,cell_area_um2,5487.55
mmtp,core_area_um2,113637
mmtp,die_area_um2,115176
mmtp,excepted_endpoints,48
mmtp,exceptions,4
mmtp,hold_slack_ns,0.009601
mmtp,period_ns,0.7338
mmtp,power_mw,129.981
mmtp,setup_slack_ns,0.024485
mmtp,synth_cells,27079
mmtp,timed_endpoints,29091
mmtp,wire_length_um,787452
mmtp_tile,bench_hits_per_cycle,8
mmtp_tile,bench_latency_cycles,35
mmtp_tile,bench_traffic_end_ns,8034.7
mmtp_tile,bench_traffic_start_ns,6038.3
mmtp_tile,cell_area_um2,3034.07
mmtp_tile,core_area_um2,3947.1
mmtp_tile,die_area_um2,4229.37
mmtp_tile,excepted_endpoints,4
mmtp_tile,exceptions,4
mmtp_tile,hold_slack_ns,0.01181
mmtp_tile,period_ns,0.7338
mmtp_tile,power_mw,4.50716
mmtp_tile,setup_slack_ns,0.028643
mmtp_tile,synth_cells,16719
mmtp_tile,timed_endpoints,12988
mmtp_tile,wire_length_um,115542
