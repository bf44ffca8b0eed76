name,figure,value
rre,bench_beats_per_kcycle,1000
rre,bench_full_pool_two_beat_beats_per_kcycle,1000
rre,bench_full_pool_two_beat_late_beats_per_kcycle,1000
rre,bench_latency_cycles,10
rre,bench_misaligned_beats_per_kcycle,666
rre,bench_one_beat_headers_per_kcycle,503
rre,bench_one_slice_beats_per_kcycle,1000
rre,bench_registration_cycles,4
rre,bench_retired_registrations_per_kcycle,250
rre,bench_saturated_slice_beats_per_kcycle,1000
rre,bench_saturated_slice_latency_cycles,9
rre,bench_small_read_beats_per_kcycle,1000
rre,bench_small_read_late_beats_per_kcycle,1000
rre,bench_unordered_one_beat_headers_per_800_cycles,403
rre,cell_area_um2,20838.7
rre,core_area_um2,68770.4
rre,die_area_um2,69349.7
rre,excepted_endpoints,406
rre,exceptions,26
rre,hold_slack_ns,0.009907
rre,max_delays_ns,24.714
rre,period_ns,0.714
rre,power_mw,179.316
rre,setup_slack_ns,0.015433
rre,synth_cells,93420
rre,timed_endpoints,134394
rre,wire_length_um,1.11851e+06
rre_slice,bench_beats_per_kcycle,1000
rre_slice,bench_latency_cycles,10
rre_slice,bench_misaligned_beats_per_kcycle,667
rre_slice,bench_one_beat_headers_per_kcycle,503
rre_slice,bench_one_slice_beats_per_kcycle,1000
rre_slice,bench_registration_cycles,4
rre_slice,bench_retired_registrations_per_kcycle,122
rre_slice,bench_saturated_slice_beats_per_kcycle,1000
rre_slice,bench_saturated_slice_latency_cycles,9
rre_slice,cell_area_um2,3156.21
rre_slice,core_area_um2,11431.9
rre_slice,die_area_um2,11664
rre_slice,excepted_endpoints,0
rre_slice,exceptions,4
rre_slice,hold_slack_ns,0.013603
rre_slice,period_ns,0.714
rre_slice,power_mw,35.8368
rre_slice,setup_slack_ns,0.003616
rre_slice,synth_cells,17310
rre_slice,timed_endpoints,17444
rre_slice,wire_length_um,174589
