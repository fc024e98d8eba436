name,figure,value
taupo_dtm-base,bench_latency_cycles,17
taupo_dtm-base,bench_pixels_per_cycle,2
taupo_dtm-base,bench_rebuild_cycles,9232
taupo_dtm-base,cell_area_um2,11709.2
taupo_dtm-base,core_area_um2,23540.8
taupo_dtm-base,die_area_um2,24922.7
taupo_dtm-base,excepted_endpoints,0
taupo_dtm-base,exceptions,1
taupo_dtm-base,hold_slack_ns,0.009185
taupo_dtm-base,period_ns,0.889
taupo_dtm-base,power_mw,45.4277
taupo_dtm-base,setup_slack_ns,0.027813
taupo_dtm-base,synth_cells,82980
taupo_dtm-base,timed_endpoints,43020
taupo_dtm-base,wire_length_um,347347
taupo_dtm-recovered,bench_latency_cycles,17
taupo_dtm-recovered,bench_pixels_per_cycle,2
taupo_dtm-recovered,bench_rebuild_cycles,9232
taupo_dtm-recovered,cell_area_um2,11709.2
taupo_dtm-recovered,core_area_um2,23540.8
taupo_dtm-recovered,die_area_um2,24922.7
taupo_dtm-recovered,excepted_endpoints,0
taupo_dtm-recovered,exceptions,1
taupo_dtm-recovered,hold_slack_ns,0.009141
taupo_dtm-recovered,period_ns,0.889
taupo_dtm-recovered,power_mw,44.2646
taupo_dtm-recovered,setup_slack_ns,0.020016
taupo_dtm-recovered,synth_cells,82980
taupo_dtm-recovered,timed_endpoints,43020
taupo_dtm-recovered,wire_length_um,347347
