name,figure,value
tlsrx_lane,bench_lane_record_cycles,16791
tlsrx_lane,bench_mbist_cycles,2592
tlsrx_lane,bench_rx_wait_cycles,33835
tlsrx_lane,bench_verdict_sha1_cycles,587
tlsrx_lane,bench_verdict_sha256_cycles,475
tlsrx_lane,cell_area_um2,5905.76
tlsrx_lane,core_area_um2,16123.9
tlsrx_lane,die_area_um2,16710.4
tlsrx_lane,excepted_endpoints,8
tlsrx_lane,exceptions,4
tlsrx_lane,hold_slack_ns,0.015688
tlsrx_lane,period_ns,1.176
tlsrx_lane,power_mw,41.592
tlsrx_lane,setup_slack_ns,0.042296
tlsrx_lane,synth_cells,37788
tlsrx_lane,timed_endpoints,56558
tlsrx_lane,wire_length_um,292601
