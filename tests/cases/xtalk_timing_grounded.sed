# session: tile_func_fast
# expect: holds no coupling capacitance
# Ground every coupling capacitance of the tile's extraction
/^\*CAP/,/^\*RES/s/^\([0-9][0-9]*\) \([^ ]*\) [^ ]* \([-+.0-9eE]*\)$/\1 \2 \3/
