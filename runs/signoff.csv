name,figure,value
spectrum_accumulator,bench_short_shot_cycles,4
spectrum_accumulator,bench_shot_cycles,64
spectrum_accumulator,cell_area_um2,750008
spectrum_accumulator,core_area_um2,4.19467e+06
spectrum_accumulator,die_area_um2,4.28407e+06
spectrum_accumulator,excepted_endpoints,3184
spectrum_accumulator,exceptions,14
spectrum_accumulator,hold_slack_ns,0.055988
spectrum_accumulator,max_delays_ns,49.708
spectrum_accumulator,multicycles,3
spectrum_accumulator,period_ns,9.708
spectrum_accumulator,power_mw,47.0756
spectrum_accumulator,setup_slack_ns,0.893644
spectrum_accumulator,synth_cells,40785
spectrum_accumulator,timed_endpoints,34812
spectrum_accumulator,wire_length_um,2.56501e+06
