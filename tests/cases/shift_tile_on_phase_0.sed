# expect: chain 8 shifts off its phase
# Clock tile 1, which belongs to group 1, from phase 0 on scan_clk_out
/^ scu_tile u_tile_1 /,/;$/s/\.clk([^)]*)/.clk(scan_clk_out)/
/^ scu_tile u_tile_1 /,/;$/s/\.ring_clk([^)]*)/.ring_clk(scan_clk_out)/
