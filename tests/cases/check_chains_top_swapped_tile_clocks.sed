# expect: changes clock group only at a lockup latch
# Swap the core clocks of tiles 1 and 2, so that each tile's core and ring
# flops take the phases of two different groups
s/( u_tile_1 clk )/( u_tile_swap clk )/
s/( u_tile_2 clk )/( u_tile_1 clk )/
s/( u_tile_swap clk )/( u_tile_2 clk )/
