name,figure,value
maltonic_wfs,bench_band_latency_cycles,964
maltonic_wfs,bench_bist_cycles,5325
maltonic_wfs,bench_bist_end_ns,68432
maltonic_wfs,bench_bist_start_ns,23632
maltonic_wfs,bench_passthrough_cycles,2
maltonic_wfs,bench_subaperture_cycles,64
maltonic_wfs,cell_area_um2,571443
maltonic_wfs,core_area_um2,4.00799e+06
maltonic_wfs,die_area_um2,4.35905e+06
maltonic_wfs,excepted_endpoints,1996
maltonic_wfs,exceptions,19
maltonic_wfs,hold_slack_ns,0.044207
maltonic_wfs,max_delays_ns,118.695
maltonic_wfs,period_ns,8.695
maltonic_wfs,power_mw,30.1737
maltonic_wfs,setup_slack_ns,1.22123
maltonic_wfs,synth_cells,24398
maltonic_wfs,timed_endpoints,55878
maltonic_wfs,wire_length_um,3.2971e+06
maltonic_wfs_130,bench_band_latency_cycles,964
maltonic_wfs_130,bench_bist_cycles,5356
maltonic_wfs_130,bench_bist_end_ns,62932
maltonic_wfs_130,bench_bist_start_ns,23232
maltonic_wfs_130,bench_passthrough_cycles,2
maltonic_wfs_130,bench_subaperture_cycles,64
maltonic_wfs_130,cell_area_um2,571443
maltonic_wfs_130,core_area_um2,4.00799e+06
maltonic_wfs_130,die_area_um2,4.35905e+06
maltonic_wfs_130,excepted_endpoints,1996
maltonic_wfs_130,exceptions,19
maltonic_wfs_130,hold_slack_ns,0.044207
maltonic_wfs_130,max_delays_ns,117.692
maltonic_wfs_130,period_ns,7.692
maltonic_wfs_130,power_mw,34.0716
maltonic_wfs_130,setup_slack_ns,0.21823
maltonic_wfs_130,synth_cells,24398
maltonic_wfs_130,timed_endpoints,55878
maltonic_wfs_130,wire_length_um,3.2971e+06
maltonic_wfs_compact,bench_band_latency_cycles,964
maltonic_wfs_compact,bench_bist_cycles,5325
maltonic_wfs_compact,bench_bist_end_ns,68432
maltonic_wfs_compact,bench_bist_start_ns,23632
maltonic_wfs_compact,bench_passthrough_cycles,2
maltonic_wfs_compact,bench_subaperture_cycles,64
maltonic_wfs_compact,cell_area_um2,578463
maltonic_wfs_compact,core_area_um2,3.16729e+06
maltonic_wfs_compact,die_area_um2,3.48053e+06
maltonic_wfs_compact,excepted_endpoints,1988
maltonic_wfs_compact,exceptions,19
maltonic_wfs_compact,hold_slack_ns,0.042997
maltonic_wfs_compact,max_delays_ns,118.695
maltonic_wfs_compact,period_ns,8.695
maltonic_wfs_compact,power_mw,30.2329
maltonic_wfs_compact,setup_slack_ns,1.14877
maltonic_wfs_compact,synth_cells,24398
maltonic_wfs_compact,timed_endpoints,55766
maltonic_wfs_compact,wire_length_um,3.18769e+06
maltonic_wfs_compact_130,bench_band_latency_cycles,964
maltonic_wfs_compact_130,bench_bist_cycles,5356
maltonic_wfs_compact_130,bench_bist_end_ns,62932
maltonic_wfs_compact_130,bench_bist_start_ns,23232
maltonic_wfs_compact_130,bench_passthrough_cycles,2
maltonic_wfs_compact_130,bench_subaperture_cycles,64
maltonic_wfs_compact_130,cell_area_um2,578463
maltonic_wfs_compact_130,core_area_um2,3.16729e+06
maltonic_wfs_compact_130,die_area_um2,3.48053e+06
maltonic_wfs_compact_130,excepted_endpoints,1988
maltonic_wfs_compact_130,exceptions,19
maltonic_wfs_compact_130,hold_slack_ns,0.042997
maltonic_wfs_compact_130,max_delays_ns,117.692
maltonic_wfs_compact_130,period_ns,7.692
maltonic_wfs_compact_130,power_mw,34.1433
maltonic_wfs_compact_130,setup_slack_ns,0.148979
maltonic_wfs_compact_130,synth_cells,24398
maltonic_wfs_compact_130,timed_endpoints,55766
maltonic_wfs_compact_130,wire_length_um,3.18769e+06
