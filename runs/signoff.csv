name,figure,value
maltonic_wfs,bench_band_latency_cycles,964
maltonic_wfs,bench_bist_cycles,5325
maltonic_wfs,bench_bist_end_ns,68432
maltonic_wfs,bench_bist_start_ns,23632
maltonic_wfs,bench_passthrough_cycles,2
maltonic_wfs,bench_subaperture_cycles,64
maltonic_wfs,cell_area_um2,587385
maltonic_wfs,core_area_um2,4.00799e+06
maltonic_wfs,die_area_um2,4.35905e+06
maltonic_wfs,excepted_endpoints,2012
maltonic_wfs,exceptions,19
maltonic_wfs,hold_slack_ns,0.053901
maltonic_wfs,max_delays_ns,118.695
maltonic_wfs,period_ns,8.695
maltonic_wfs,power_mw,41.1315
maltonic_wfs,setup_slack_ns,0.621968
maltonic_wfs,synth_cells,28159
maltonic_wfs,timed_endpoints,55192
maltonic_wfs,wire_length_um,3.41281e+06
maltonic_wfs-eco,bench_band_latency_cycles,964
maltonic_wfs-eco,bench_bist_cycles,5325
maltonic_wfs-eco,bench_bist_end_ns,68432
maltonic_wfs-eco,bench_bist_start_ns,23632
maltonic_wfs-eco,bench_passthrough_cycles,2
maltonic_wfs-eco,bench_subaperture_cycles,64
maltonic_wfs-eco,cell_area_um2,587385
maltonic_wfs-eco,core_area_um2,4.00799e+06
maltonic_wfs-eco,die_area_um2,4.35905e+06
maltonic_wfs-eco,excepted_endpoints,2012
maltonic_wfs-eco,exceptions,19
maltonic_wfs-eco,hold_slack_ns,0.053901
maltonic_wfs-eco,max_delays_ns,118.695
maltonic_wfs-eco,period_ns,8.695
maltonic_wfs-eco,power_mw,41.1317
maltonic_wfs-eco,setup_slack_ns,0.621968
maltonic_wfs-eco,synth_cells,28104
maltonic_wfs-eco,timed_endpoints,55190
maltonic_wfs-eco,wire_length_um,3.41338e+06
