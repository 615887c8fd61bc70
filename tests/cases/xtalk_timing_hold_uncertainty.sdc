# session: tile_func_fast
# expect: hold slack below zero
# Ask for 30 ps of hold uncertainty in place of 8
set_clock_uncertainty -hold 30 [all_clocks]
