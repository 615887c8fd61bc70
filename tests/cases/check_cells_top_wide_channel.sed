# expect: channel u_tile_2 | u_tile_3
# Move tile 3 to the east, far beyond its channel
s/^\(    - u_tile_3 scu_tile + FIXED ( \)[0-9]*/\1900000/
