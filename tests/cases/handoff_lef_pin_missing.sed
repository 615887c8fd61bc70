# Drop the pin scan_in[1] from the tile's abstract
# view: scu_tile.lef
# expect: the macro has a pin for each of the 729 ports
/^  PIN scan_in\[1\]$/,/^  END scan_in\[1\]$/d
