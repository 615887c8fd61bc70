# session: tile_shift_slow
# expect: setup slack below zero
# Run the shift clock at 500 MHz in place of 100 MHz
create_clock -name shift_clk -period 2000 [get_ports {clk ring_clk}]
set_propagated_clock [all_clocks]
