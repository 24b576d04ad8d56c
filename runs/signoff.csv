name,figure,value
mmtp,bench_hits_per_cycle,8
mmtp,bench_latency_cycles,35
mmtp,bench_traffic_end_ns,5333.6
mmtp,bench_traffic_start_ns,3337.1
mmtp,cell_area_um2,5581.89
mmtp,core_area_um2,113637
mmtp,die_area_um2,115176
mmtp,excepted_endpoints,112
mmtp,exceptions,4
mmtp,hold_slack_ns,0.012058
mmtp,period_ns,0.7338
mmtp,power_mw,116.841
mmtp,setup_slack_ns,0.02552
mmtp,synth_cells,27733
mmtp,timed_endpoints,29371
mmtp,wire_length_um,824766
mmtp_plane_off,bench_hits_per_cycle,8
mmtp_plane_off,bench_latency_cycles,35
mmtp_plane_off,bench_traffic_end_ns,5333.6
mmtp_plane_off,bench_traffic_start_ns,3337.1
mmtp_plane_off,cell_area_um2,5435.51
mmtp_plane_off,core_area_um2,113637
mmtp_plane_off,die_area_um2,115176
mmtp_plane_off,excepted_endpoints,112
mmtp_plane_off,exceptions,4
mmtp_plane_off,hold_slack_ns,0.010774
mmtp_plane_off,period_ns,0.7338
mmtp_plane_off,power_mw,132.25
mmtp_plane_off,setup_slack_ns,0.006463
mmtp_plane_off,synth_cells,27265
mmtp_plane_off,timed_endpoints,29219
mmtp_plane_off,wire_length_um,814951
mmtp_tile,bench_hits_per_cycle,8
mmtp_tile,bench_latency_cycles,35
mmtp_tile,bench_traffic_end_ns,5333.6
mmtp_tile,bench_traffic_start_ns,3337.1
mmtp_tile,cell_area_um2,3049.04
mmtp_tile,core_area_um2,3947.1
mmtp_tile,die_area_um2,4229.37
mmtp_tile,excepted_endpoints,6
mmtp_tile,exceptions,4
mmtp_tile,hold_slack_ns,0.013122
mmtp_tile,period_ns,0.7338
mmtp_tile,power_mw,3.91016
mmtp_tile,setup_slack_ns,0.045922
mmtp_tile,synth_cells,16608
mmtp_tile,timed_endpoints,13004
mmtp_tile,wire_length_um,114365
