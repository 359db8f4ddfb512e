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
tracker,bench_retune_latency_cycles,18
tracker,bench_tone_refresh_khz,302.8
tracker,cell_area_um2,237688
tracker,core_area_um2,6.97709e+06
tracker,die_area_um2,6.99863e+06
tracker,excepted_endpoints,348
tracker,exceptions,16
tracker,hold_slack_ns,0.051035
tracker,max_delays_ns,6
tracker,period_ns,6.451
tracker,power_mw,272.32
tracker,setup_slack_ns,0.078775
tracker,synth_cells,9317
tracker,timed_endpoints,13774
tracker,wire_length_um,1.30977e+06
