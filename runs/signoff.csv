name,figure,value
ampdu_aggregator,bench_backlog_latency_cycles,39
ampdu_aggregator,bench_burst_interval_cycles,16
ampdu_aggregator,bench_credit_edge_beat_hold_cycles,0
ampdu_aggregator,bench_credit_edge_latency_cycles,36
ampdu_aggregator,bench_cycles,15034
ampdu_aggregator,bench_deep_burst_latency_cycles,36
ampdu_aggregator,bench_deep_interval_cycles,16
ampdu_aggregator,bench_deep_pair_latency_cycles,40
ampdu_aggregator,bench_deep_start_ns,9878
ampdu_aggregator,bench_deep_sustained_latency_cycles,36
ampdu_aggregator,bench_field_burst_header_hold_cycles,0
ampdu_aggregator,bench_field_burst_latency_cycles,40
ampdu_aggregator,bench_held_pair_latency_cycles,40
ampdu_aggregator,bench_lane_bytes_per_cycle,22.54
ampdu_aggregator,bench_lane_map_overlap_cycles,267
ampdu_aggregator,bench_reg_release_beat_hold_cycles,0
ampdu_aggregator,bench_reg_release_latency_cycles,37
ampdu_aggregator,bench_report_latency_cycles,36
ampdu_aggregator,bench_request_interval_cycles,13
ampdu_aggregator,bench_same_slot_latency_cycles,40
ampdu_aggregator,bench_short_data_error_dma_wait_cycles,0
ampdu_aggregator,bench_short_data_partner_dma_wait_cycles,1
ampdu_aggregator,bench_short_mpdu_lane_bytes_per_cycle,16
ampdu_aggregator,bench_worst_report_latency_cycles,40
ampdu_aggregator,cell_area_um2,25219.7
ampdu_aggregator,core_area_um2,46034.7
ampdu_aggregator,die_area_um2,47945.2
ampdu_aggregator,excepted_endpoints,7442
ampdu_aggregator,exceptions,20
ampdu_aggregator,hold_slack_ns,0.001277
ampdu_aggregator,max_delays_ns,16.25
ampdu_aggregator,period_ns,1.25
ampdu_aggregator,power_mw,79.9314
ampdu_aggregator,setup_slack_ns,0.002416
ampdu_aggregator,synth_cells,162159
ampdu_aggregator,timed_endpoints,126078
ampdu_aggregator,wire_length_um,1.10569e+06
