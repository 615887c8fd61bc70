# expect: input load_valid is not in
# Leave out one data input of the tile
/^load_valid /d
