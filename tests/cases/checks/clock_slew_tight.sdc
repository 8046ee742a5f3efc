# a clock slew limit that no tree meets
set_max_transition 5 -clock_path [all_clocks]
