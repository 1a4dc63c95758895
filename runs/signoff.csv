name,figure,value
concentrator,bench_frame_cycles,24
concentrator,bench_latency_cycles,31.5
concentrator,bench_latency_spread_cycles,0
concentrator,bench_stubs_per_crossing,24
concentrator,cell_area_um2,679970
concentrator,core_area_um2,8.55525e+06
concentrator,die_area_um2,8.69101e+06
concentrator,excepted_endpoints,1410
concentrator,exceptions,11
concentrator,hold_slack_ns,0.028561
concentrator,max_delays_ns,24
concentrator,multicycles,3
concentrator,period_ns,8.332
concentrator,power_mw,66.0553
concentrator,setup_slack_ns,0.266797
concentrator,synth_cells,28568
concentrator,timed_endpoints,20890
concentrator,wire_length_um,3.44751e+06
concentrator_256,bench_frame_cycles,24
concentrator_256,bench_latency_cycles,31.5
concentrator_256,bench_latency_spread_cycles,0
concentrator_256,bench_stubs_per_crossing,24
concentrator_256,cell_area_um2,682790
concentrator_256,core_area_um2,6.8173e+06
concentrator_256,die_area_um2,6.94396e+06
concentrator_256,excepted_endpoints,1408
concentrator_256,exceptions,11
concentrator_256,hold_slack_ns,0.050798
concentrator_256,max_delays_ns,24
concentrator_256,multicycles,3
concentrator_256,period_ns,8.332
concentrator_256,power_mw,59.779
concentrator_256,setup_slack_ns,0.133268
concentrator_256,synth_cells,28568
concentrator_256,timed_endpoints,20889
concentrator_256,wire_length_um,3.69926e+06
stream_partition,bench_frame_cycles,24
stream_partition,bench_latency_cycles,31.5
stream_partition,bench_latency_spread_cycles,0
stream_partition,bench_stubs_per_crossing,24
stream_partition,cell_area_um2,215640
stream_partition,core_area_um2,1.57896e+06
stream_partition,die_area_um2,1.63398e+06
stream_partition,excepted_endpoints,0
stream_partition,exceptions,2
stream_partition,hold_slack_ns,0.023777
stream_partition,period_ns,8.332
stream_partition,power_mw,14.0815
stream_partition,setup_slack_ns,0.3252
stream_partition,synth_cells,9673
stream_partition,timed_endpoints,8336
stream_partition,wire_length_um,960727
stream_partition_256,bench_frame_cycles,24
stream_partition_256,bench_latency_cycles,31.5
stream_partition_256,bench_latency_spread_cycles,0
stream_partition_256,bench_stubs_per_crossing,24
stream_partition_256,cell_area_um2,216625
stream_partition_256,core_area_um2,1.16318e+06
stream_partition_256,die_area_um2,1.20979e+06
stream_partition_256,excepted_endpoints,0
stream_partition_256,exceptions,2
stream_partition_256,hold_slack_ns,0.050258
stream_partition_256,period_ns,8.332
stream_partition_256,power_mw,12.4615
stream_partition_256,setup_slack_ns,0.247716
stream_partition_256,synth_cells,9658
stream_partition_256,timed_endpoints,8338
stream_partition_256,wire_length_um,998587
