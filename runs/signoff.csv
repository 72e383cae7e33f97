name,figure,value
spectrum_accumulator,bench_short_shot_cycles,4
spectrum_accumulator,bench_shot_cycles,64
spectrum_accumulator,cell_area_um2,746981
spectrum_accumulator,core_area_um2,4.19467e+06
spectrum_accumulator,die_area_um2,4.28407e+06
spectrum_accumulator,excepted_endpoints,3294
spectrum_accumulator,exceptions,14
spectrum_accumulator,hold_slack_ns,0.05575
spectrum_accumulator,max_delays_ns,49.708
spectrum_accumulator,multicycles,3
spectrum_accumulator,period_ns,9.708
spectrum_accumulator,power_mw,47.2952
spectrum_accumulator,setup_slack_ns,0.483368
spectrum_accumulator,synth_cells,40468
spectrum_accumulator,timed_endpoints,34810
spectrum_accumulator,wire_length_um,2.5331e+06
spectrum_accumulator-dropped_flag,bench_short_shot_cycles,4
spectrum_accumulator-dropped_flag,bench_shot_cycles,64
spectrum_accumulator-dropped_flag,cell_area_um2,746981
spectrum_accumulator-dropped_flag,core_area_um2,4.19467e+06
spectrum_accumulator-dropped_flag,die_area_um2,4.28407e+06
spectrum_accumulator-dropped_flag,excepted_endpoints,3298
spectrum_accumulator-dropped_flag,exceptions,14
spectrum_accumulator-dropped_flag,hold_slack_ns,0.05575
spectrum_accumulator-dropped_flag,max_delays_ns,49.708
spectrum_accumulator-dropped_flag,multicycles,3
spectrum_accumulator-dropped_flag,period_ns,9.708
spectrum_accumulator-dropped_flag,power_mw,47.3036
spectrum_accumulator-dropped_flag,setup_slack_ns,0.482391
spectrum_accumulator-dropped_flag,synth_cells,40562
spectrum_accumulator-dropped_flag,timed_endpoints,34816
spectrum_accumulator-dropped_flag,wire_length_um,2.53609e+06
