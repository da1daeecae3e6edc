name,figure,value
tlsrx_lane,bench_lane_record_cycles,16791
tlsrx_lane,bench_mbist_cycles,2592
tlsrx_lane,bench_rx_wait_cycles,33835
tlsrx_lane,bench_verdict_sha1_cycles,587
tlsrx_lane,bench_verdict_sha256_cycles,475
tlsrx_lane,cell_area_um2,5915.94
tlsrx_lane,core_area_um2,16123.9
tlsrx_lane,die_area_um2,16710.4
tlsrx_lane,excepted_endpoints,8
tlsrx_lane,exceptions,4
tlsrx_lane,hold_slack_ns,0.011049
tlsrx_lane,period_ns,1.176
tlsrx_lane,power_mw,41.6546
tlsrx_lane,setup_slack_ns,0.07891
tlsrx_lane,synth_cells,37788
tlsrx_lane,timed_endpoints,56558
tlsrx_lane,wire_length_um,294192
tlsrx_lane_1g,bench_lane_record_cycles,16791
tlsrx_lane_1g,bench_mbist_cycles,2594
tlsrx_lane_1g,bench_rx_wait_cycles,33835
tlsrx_lane_1g,bench_verdict_sha1_cycles,587
tlsrx_lane_1g,bench_verdict_sha256_cycles,475
tlsrx_lane_1g,cell_area_um2,5936.73
tlsrx_lane_1g,core_area_um2,16123.9
tlsrx_lane_1g,die_area_um2,16710.4
tlsrx_lane_1g,excepted_endpoints,8
tlsrx_lane_1g,exceptions,4
tlsrx_lane_1g,hold_slack_ns,0.012929
tlsrx_lane_1g,period_ns,1
tlsrx_lane_1g,power_mw,48.9727
tlsrx_lane_1g,setup_slack_ns,0.038779
tlsrx_lane_1g,synth_cells,38032
tlsrx_lane_1g,timed_endpoints,56542
tlsrx_lane_1g,wire_length_um,297050
tlsrx_lane_base,bench_lane_record_cycles,16791
tlsrx_lane_base,bench_mbist_cycles,2585
tlsrx_lane_base,bench_rx_wait_cycles,33835
tlsrx_lane_base,bench_verdict_sha1_cycles,587
tlsrx_lane_base,bench_verdict_sha256_cycles,475
tlsrx_lane_base,cell_area_um2,5993.71
tlsrx_lane_base,core_area_um2,16123.9
tlsrx_lane_base,die_area_um2,16710.4
tlsrx_lane_base,excepted_endpoints,8
tlsrx_lane_base,exceptions,4
tlsrx_lane_base,hold_slack_ns,0.013178
tlsrx_lane_base,period_ns,1
tlsrx_lane_base,power_mw,49.0283
tlsrx_lane_base,setup_slack_ns,0.04872
tlsrx_lane_base,synth_cells,38032
tlsrx_lane_base,timed_endpoints,56547
tlsrx_lane_base,wire_length_um,296938
tlsrx_lane_eco,bench_lane_record_cycles,16791
tlsrx_lane_eco,bench_mbist_cycles,2592
tlsrx_lane_eco,bench_rx_wait_cycles,33835
tlsrx_lane_eco,bench_verdict_sha1_cycles,587
tlsrx_lane_eco,bench_verdict_sha256_cycles,475
tlsrx_lane_eco,cell_area_um2,5916.71
tlsrx_lane_eco,core_area_um2,16123.9
tlsrx_lane_eco,die_area_um2,16710.4
tlsrx_lane_eco,excepted_endpoints,8
tlsrx_lane_eco,exceptions,4
tlsrx_lane_eco,hold_slack_ns,0.011047
tlsrx_lane_eco,period_ns,1.176
tlsrx_lane_eco,power_mw,41.6576
tlsrx_lane_eco,setup_slack_ns,0.078884
tlsrx_lane_eco,synth_cells,37677
tlsrx_lane_eco,timed_endpoints,56542
tlsrx_lane_eco,wire_length_um,294357
tlsrx_top,bench_lane_record_cycles,16791
tlsrx_top,bench_mbist_cycles,2592
tlsrx_top,bench_rx_wait_cycles,33835
tlsrx_top,bench_verdict_sha1_cycles,587
tlsrx_top,bench_verdict_sha256_cycles,475
tlsrx_top,cell_area_um2,4296.58
tlsrx_top,core_area_um2,49142.9
tlsrx_top,die_area_um2,131489
tlsrx_top,excepted_endpoints,1152
tlsrx_top,exceptions,24
tlsrx_top,hold_slack_ns,0.015475
tlsrx_top,max_delays_ns,16.176
tlsrx_top,period_ns,1.176
tlsrx_top,power_mw,222.262
tlsrx_top,setup_slack_ns,0.139851
tlsrx_top,synth_cells,22034
tlsrx_top,timed_endpoints,55218
tlsrx_top,wire_length_um,418086
tlsrx_top_1g,bench_lane_record_cycles,16791
tlsrx_top_1g,bench_mbist_cycles,2594
tlsrx_top_1g,bench_rx_wait_cycles,33835
tlsrx_top_1g,bench_verdict_sha1_cycles,587
tlsrx_top_1g,bench_verdict_sha256_cycles,475
tlsrx_top_1g,cell_area_um2,4358.21
tlsrx_top_1g,core_area_um2,49142.9
tlsrx_top_1g,die_area_um2,131489
tlsrx_top_1g,excepted_endpoints,1152
tlsrx_top_1g,exceptions,24
tlsrx_top_1g,hold_slack_ns,0.014117
tlsrx_top_1g,max_delays_ns,16
tlsrx_top_1g,period_ns,1
tlsrx_top_1g,power_mw,261.246
tlsrx_top_1g,setup_slack_ns,0.020083
tlsrx_top_1g,synth_cells,21976
tlsrx_top_1g,timed_endpoints,55202
tlsrx_top_1g,wire_length_um,429259
tlsrx_top_base,bench_lane_record_cycles,16791
tlsrx_top_base,bench_mbist_cycles,2585
tlsrx_top_base,bench_rx_wait_cycles,33835
tlsrx_top_base,bench_verdict_sha1_cycles,587
tlsrx_top_base,bench_verdict_sha256_cycles,475
tlsrx_top_base,cell_area_um2,4441.93
tlsrx_top_base,core_area_um2,49142.9
tlsrx_top_base,die_area_um2,131489
tlsrx_top_base,excepted_endpoints,1152
tlsrx_top_base,exceptions,24
tlsrx_top_base,hold_slack_ns,0.009926
tlsrx_top_base,max_delays_ns,16
tlsrx_top_base,period_ns,1
tlsrx_top_base,power_mw,261.483
tlsrx_top_base,setup_slack_ns,0.029984
tlsrx_top_base,synth_cells,22105
tlsrx_top_base,timed_endpoints,55215
tlsrx_top_base,wire_length_um,429618
tlsrx_top_eco,bench_lane_record_cycles,16791
tlsrx_top_eco,bench_mbist_cycles,2592
tlsrx_top_eco,bench_rx_wait_cycles,33835
tlsrx_top_eco,bench_verdict_sha1_cycles,587
tlsrx_top_eco,bench_verdict_sha256_cycles,475
tlsrx_top_eco,cell_area_um2,4297.35
tlsrx_top_eco,core_area_um2,49142.9
tlsrx_top_eco,die_area_um2,131489
tlsrx_top_eco,excepted_endpoints,1152
tlsrx_top_eco,exceptions,24
tlsrx_top_eco,hold_slack_ns,0.015475
tlsrx_top_eco,max_delays_ns,16.176
tlsrx_top_eco,period_ns,1.176
tlsrx_top_eco,power_mw,222.275
tlsrx_top_eco,setup_slack_ns,0.137067
tlsrx_top_eco,synth_cells,22075
tlsrx_top_eco,timed_endpoints,55202
tlsrx_top_eco,wire_length_um,418296
