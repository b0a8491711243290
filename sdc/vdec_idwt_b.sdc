# B stepping: hold uncertainty and transition limit after the ECO
set_clock_uncertainty -hold 0.06 [get_clocks clk]
set_max_transition 0.8 [current_design]
