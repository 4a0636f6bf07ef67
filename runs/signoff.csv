name,figure,value
bre_slice,bench_load_cycles,6
bre_slice,bench_same_word_cycles,3
bre_slice,bench_tile_cycles,141
bre_slice,cell_area_um2,3908.96
bre_slice,core_area_um2,18385.3
bre_slice,die_area_um2,18975.9
bre_slice,excepted_endpoints,0
bre_slice,exceptions,2
bre_slice,hold_slack_ns,0.000224
bre_slice,period_ns,1.176
bre_slice,power_mw,32.8979
bre_slice,setup_slack_ns,0.015014
bre_slice,synth_cells,23507
bre_slice,timed_endpoints,17732
bre_slice,wire_length_um,274426
