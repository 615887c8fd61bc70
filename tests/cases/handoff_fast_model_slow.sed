# Give the fast model the delays of a slow one, as several corners loaded
# in one session would
# view: scu_tile_fast.lib
# expect: the mean output delay falls from slow to typical to fast
/cell_rise\|cell_fall/,/}/s/values("\([0-9.]*\)/values("\1e3/
