name,figure,value
bre_engine,bench_load_cycles,6
bre_engine,bench_same_word_cycles,3
bre_engine,bench_tile_cycles,141
bre_engine,cell_area_um2,5281.37
bre_engine,core_area_um2,206554
bre_engine,die_area_um2,210661
bre_engine,excepted_endpoints,364
bre_engine,exceptions,11
bre_engine,hold_slack_ns,0.008461
bre_engine,max_delays_ns,1
bre_engine,period_ns,1.176
bre_engine,power_mw,275.589
bre_engine,setup_slack_ns,0.016978
bre_engine,synth_cells,14488
bre_engine,timed_endpoints,31282
bre_engine,wire_length_um,1.1863e+06
bre_slice,bench_load_cycles,6
bre_slice,bench_same_word_cycles,3
bre_slice,bench_tile_cycles,141
bre_slice,cell_area_um2,3906.48
bre_slice,core_area_um2,18385.3
bre_slice,die_area_um2,18975.9
bre_slice,excepted_endpoints,0
bre_slice,exceptions,2
bre_slice,hold_slack_ns,0.000932
bre_slice,period_ns,1.176
bre_slice,power_mw,32.9528
bre_slice,setup_slack_ns,0.015066
bre_slice,synth_cells,23105
bre_slice,timed_endpoints,17792
bre_slice,wire_length_um,275529
bre_slice_eco,bench_load_cycles,6
bre_slice_eco,bench_same_word_cycles,3
bre_slice_eco,bench_tile_cycles,141
bre_slice_eco,cell_area_um2,3931.03
bre_slice_eco,core_area_um2,18385.3
bre_slice_eco,die_area_um2,18975.9
bre_slice_eco,excepted_endpoints,0
bre_slice_eco,exceptions,2
bre_slice_eco,hold_slack_ns,0.000437
bre_slice_eco,period_ns,1.176
bre_slice_eco,power_mw,32.9514
bre_slice_eco,setup_slack_ns,0.014681
bre_slice_eco,synth_cells,23250
bre_slice_eco,timed_endpoints,17740
bre_slice_eco,wire_length_um,277084
