# clock tree slew
set_max_transition 0.5 -clock_path [all_clocks]
