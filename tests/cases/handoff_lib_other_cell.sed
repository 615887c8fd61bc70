# Name the cell of the typical model after another block
# view: scu_tile_typical.lib
# expect: scu_tile_typical.lib holds the cell scu_tile
s/^\( *cell *( *"\{0,1\}\)scu_tile\("\{0,1\} *)\)/\1scu_tile_old\2/
