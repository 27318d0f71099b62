name,figure,value
maltonic_wfs,bench_band_latency_cycles,964
maltonic_wfs,bench_bist_cycles,5324
maltonic_wfs,bench_bist_end_ns,68432
maltonic_wfs,bench_bist_start_ns,23632
maltonic_wfs,bench_passthrough_cycles,2
maltonic_wfs,bench_subaperture_cycles,64
maltonic_wfs,cell_area_um2,574956
maltonic_wfs,core_area_um2,4.01852e+06
maltonic_wfs,die_area_um2,4.36415e+06
maltonic_wfs,excepted_endpoints,1980
maltonic_wfs,exceptions,19
maltonic_wfs,hold_slack_ns,0.039843
maltonic_wfs,max_delays_ns,118.695
maltonic_wfs,period_ns,8.695
maltonic_wfs,power_mw,40.0686
maltonic_wfs,setup_slack_ns,0.737603
maltonic_wfs,synth_cells,28037
maltonic_wfs,timed_endpoints,54746
maltonic_wfs,wire_length_um,3.33947e+06
