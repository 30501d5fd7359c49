name,figure,value
kowhai_chip,bench_cut_through_cycles,11
kowhai_chip,bench_cycles_per_byte,8
kowhai_chip,bench_load_end_ns,780985
kowhai_chip,bench_load_start_ns,196213
kowhai_chip,bench_start_after_tag_cycles,19
kowhai_chip,cell_area_um2,1.47973e+06
kowhai_chip,core_area_um2,4.98624e+06
kowhai_chip,core_power_mw,17.4417
kowhai_chip,die_area_um2,8.72612e+06
kowhai_chip,excepted_endpoints,39781
kowhai_chip,exceptions,25
kowhai_chip,hold_slack_ns,0.070668
kowhai_chip,max_delays_ns,72
kowhai_chip,multicycles,10
kowhai_chip,period_ns,10
kowhai_chip,power_mw,57.06
kowhai_chip,setup_slack_ns,0.221049
kowhai_chip,synth_cells,51548
kowhai_chip,timed_endpoints,119601
kowhai_chip,wire_length_um,6.40205e+06
kowhai_chip-eco,bench_cut_through_cycles,11
kowhai_chip-eco,bench_cycles_per_byte,8
kowhai_chip-eco,bench_load_end_ns,780985
kowhai_chip-eco,bench_load_start_ns,196213
kowhai_chip-eco,bench_start_after_tag_cycles,19
kowhai_chip-eco,cell_area_um2,1.4709e+06
kowhai_chip-eco,core_area_um2,4.98624e+06
kowhai_chip-eco,core_power_mw,17.0666
kowhai_chip-eco,die_area_um2,8.72612e+06
kowhai_chip-eco,excepted_endpoints,39455
kowhai_chip-eco,exceptions,25
kowhai_chip-eco,hold_slack_ns,0.084732
kowhai_chip-eco,max_delays_ns,72
kowhai_chip-eco,multicycles,10
kowhai_chip-eco,period_ns,10
kowhai_chip-eco,power_mw,56.6832
kowhai_chip-eco,setup_slack_ns,0.47283
kowhai_chip-eco,synth_cells,50858
kowhai_chip-eco,timed_endpoints,118765
kowhai_chip-eco,wire_length_um,6.37447e+06
