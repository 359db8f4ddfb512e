name,figure,value
feedline,bench_retune_latency_cycles,18
feedline,bench_tone_refresh_khz,302.8
feedline,cell_area_um2,539606
feedline,core_area_um2,1.46522e+06
feedline,die_area_um2,1.48382e+06
feedline,excepted_endpoints,0
feedline,exceptions,4
feedline,hold_slack_ns,0.084584
feedline,period_ns,6.451
feedline,power_mw,61.995
feedline,setup_slack_ns,0.430842
feedline,synth_cells,25449
feedline,timed_endpoints,28982
feedline,wire_length_um,1.81038e+06
feedline_eco,bench_retune_latency_cycles,18
feedline_eco,bench_tone_refresh_khz,302.8
feedline_eco,cell_area_um2,615884
feedline_eco,core_area_um2,1.46522e+06
feedline_eco,die_area_um2,1.48382e+06
feedline_eco,excepted_endpoints,0
feedline_eco,exceptions,4
feedline_eco,hold_slack_ns,0.107963
feedline_eco,period_ns,6.451
feedline_eco,power_mw,62.9676
feedline_eco,setup_slack_ns,0.044325
feedline_eco,synth_cells,25449
feedline_eco,timed_endpoints,28982
feedline_eco,wire_length_um,1.93093e+06
tracker,bench_retune_latency_cycles,18
tracker,bench_tone_refresh_khz,302.8
tracker,cell_area_um2,240510
tracker,core_area_um2,6.97709e+06
tracker,die_area_um2,6.99863e+06
tracker,excepted_endpoints,348
tracker,exceptions,16
tracker,hold_slack_ns,0.057439
tracker,max_delays_ns,6
tracker,period_ns,6.451
tracker,power_mw,272.708
tracker,setup_slack_ns,0.091826
tracker,synth_cells,9308
tracker,timed_endpoints,13779
tracker,wire_length_um,1.31695e+06
tracker_eco,bench_retune_latency_cycles,18
tracker_eco,bench_tone_refresh_khz,302.8
tracker_eco,cell_area_um2,274256
tracker_eco,core_area_um2,6.97709e+06
tracker_eco,die_area_um2,6.99863e+06
tracker_eco,excepted_endpoints,348
tracker_eco,exceptions,16
tracker_eco,hold_slack_ns,0.103033
tracker_eco,max_delays_ns,6
tracker_eco,period_ns,6.451
tracker_eco,power_mw,276.828
tracker_eco,setup_slack_ns,0.360108
tracker_eco,synth_cells,9308
tracker_eco,timed_endpoints,13779
tracker_eco,wire_length_um,1.39245e+06
