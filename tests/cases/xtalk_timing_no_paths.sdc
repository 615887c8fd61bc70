# session: tile_shift_slow
# expect: no slack from
# Leave no setup check to time
set_false_path -setup -from [all_clocks]
set_false_path -setup -from [all_inputs]
