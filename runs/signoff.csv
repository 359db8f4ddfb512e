name,figure,value
feedline,bench_retune_latency_contended_cycles,24
feedline,bench_retune_latency_cycles,18
feedline,bench_tone_refresh_khz,302.8
feedline,cell_area_um2,426175
feedline,core_area_um2,1.4768e+06
feedline,die_area_um2,1.48413e+06
feedline,excepted_endpoints,0
feedline,exceptions,4
feedline,hold_slack_ns,0.087403
feedline,period_ns,6.451
feedline,power_mw,63.3795
feedline,setup_slack_ns,0.332429
feedline,synth_cells,15859
feedline,timed_endpoints,21556
feedline,wire_length_um,1.81429e+06
feedline_165,bench_retune_latency_contended_cycles,24
feedline_165,bench_retune_latency_cycles,18
feedline_165,bench_tone_refresh_khz,322.3
feedline_165,cell_area_um2,441721
feedline_165,core_area_um2,1.4768e+06
feedline_165,die_area_um2,1.48413e+06
feedline_165,excepted_endpoints,0
feedline_165,exceptions,4
feedline_165,hold_slack_ns,0.082665
feedline_165,period_ns,6.06
feedline_165,power_mw,45.099
feedline_165,setup_slack_ns,0.042185
feedline_165,synth_cells,16212
feedline_165,timed_endpoints,21696
feedline_165,wire_length_um,1.8199e+06
feedline_eco,bench_retune_latency_contended_cycles,24
feedline_eco,bench_retune_latency_cycles,18
feedline_eco,bench_tone_refresh_khz,302.8
feedline_eco,cell_area_um2,466352
feedline_eco,core_area_um2,1.4768e+06
feedline_eco,die_area_um2,1.48413e+06
feedline_eco,excepted_endpoints,0
feedline_eco,exceptions,4
feedline_eco,hold_slack_ns,0.135657
feedline_eco,period_ns,6.451
feedline_eco,power_mw,64.7238
feedline_eco,setup_slack_ns,0.133442
feedline_eco,synth_cells,15859
feedline_eco,timed_endpoints,21556
feedline_eco,wire_length_um,1.75064e+06
feedline_fix,bench_retune_latency_contended_cycles,24
feedline_fix,bench_retune_latency_cycles,18
feedline_fix,bench_tone_refresh_khz,302.8
feedline_fix,cell_area_um2,466352
feedline_fix,core_area_um2,1.4768e+06
feedline_fix,die_area_um2,1.48413e+06
feedline_fix,excepted_endpoints,0
feedline_fix,exceptions,4
feedline_fix,hold_slack_ns,0.136001
feedline_fix,period_ns,6.451
feedline_fix,power_mw,64.7358
feedline_fix,setup_slack_ns,0.132961
feedline_fix,synth_cells,15935
feedline_fix,timed_endpoints,21560
feedline_fix,wire_length_um,1.75236e+06
tracker,bench_retune_latency_contended_cycles,24
tracker,bench_retune_latency_cycles,18
tracker,bench_tone_refresh_khz,302.8
tracker,cell_area_um2,284618
tracker,core_area_um2,6.97709e+06
tracker,die_area_um2,6.99863e+06
tracker,excepted_endpoints,348
tracker,exceptions,16
tracker,hold_slack_ns,0.053744
tracker,max_delays_ns,6
tracker,period_ns,6.451
tracker,power_mw,280.169
tracker,setup_slack_ns,0.40417
tracker,synth_cells,9330
tracker,timed_endpoints,13779
tracker,wire_length_um,1.35553e+06
tracker_165,bench_retune_latency_contended_cycles,24
tracker_165,bench_retune_latency_cycles,18
tracker_165,bench_tone_refresh_khz,322.3
tracker_165,cell_area_um2,295183
tracker_165,core_area_um2,6.97709e+06
tracker_165,die_area_um2,6.99863e+06
tracker_165,excepted_endpoints,348
tracker_165,exceptions,16
tracker_165,hold_slack_ns,0.086768
tracker_165,max_delays_ns,6
tracker_165,period_ns,6.06
tracker_165,power_mw,209.129
tracker_165,setup_slack_ns,0.28768
tracker_165,synth_cells,8735
tracker_165,timed_endpoints,13779
tracker_165,wire_length_um,1.35468e+06
tracker_eco,bench_retune_latency_contended_cycles,24
tracker_eco,bench_retune_latency_cycles,18
tracker_eco,bench_tone_refresh_khz,302.8
tracker_eco,cell_area_um2,318747
tracker_eco,core_area_um2,6.97709e+06
tracker_eco,die_area_um2,6.99863e+06
tracker_eco,excepted_endpoints,348
tracker_eco,exceptions,16
tracker_eco,hold_slack_ns,0.142624
tracker_eco,max_delays_ns,6
tracker_eco,period_ns,6.451
tracker_eco,power_mw,286.111
tracker_eco,setup_slack_ns,0.388367
tracker_eco,synth_cells,9330
tracker_eco,timed_endpoints,13779
tracker_eco,wire_length_um,1.52049e+06
tracker_fix,bench_retune_latency_contended_cycles,24
tracker_fix,bench_retune_latency_cycles,18
tracker_fix,bench_tone_refresh_khz,302.8
tracker_fix,cell_area_um2,318747
tracker_fix,core_area_um2,6.97709e+06
tracker_fix,die_area_um2,6.99863e+06
tracker_fix,excepted_endpoints,348
tracker_fix,exceptions,16
tracker_fix,hold_slack_ns,0.142644
tracker_fix,max_delays_ns,6
tracker_fix,period_ns,6.451
tracker_fix,power_mw,286.16
tracker_fix,setup_slack_ns,0.388367
tracker_fix,synth_cells,9330
tracker_fix,timed_endpoints,13779
tracker_fix,wire_length_um,1.52049e+06
