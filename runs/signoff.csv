name,figure,value
taupo_dtm,bench_latency_cycles,17
taupo_dtm,bench_pixels_per_cycle,2
taupo_dtm,bench_rebuild_cycles,9232
taupo_dtm,cell_area_um2,11535.5
taupo_dtm,core_area_um2,23540.8
taupo_dtm,die_area_um2,24922.7
taupo_dtm,excepted_endpoints,0
taupo_dtm,exceptions,2
taupo_dtm,hold_slack_ns,0.002481
taupo_dtm,period_ns,0.889
taupo_dtm,power_mw,44.7482
taupo_dtm,setup_slack_ns,0.020222
taupo_dtm,synth_cells,83196
taupo_dtm,timed_endpoints,34214
taupo_dtm,wire_length_um,350689
