# A clock-path limit below the slew of any built tree
set_max_transition 5 -clock_path [all_clocks]
