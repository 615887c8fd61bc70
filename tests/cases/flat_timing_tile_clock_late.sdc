# expect: clk_skew
# Delay the root buffer of tile 3's core clock tree by about 200 ps
set_assigned_delay -cell -from [get_pins u_tile_3/clkbuf_0_clk/A] -to [get_pins u_tile_3/clkbuf_0_clk/Y] 220
