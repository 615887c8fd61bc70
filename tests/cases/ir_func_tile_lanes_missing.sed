# expect: registers are not in
# Leave the lane array out of the workload table, as a table of other RTL would
/^u_lane_array\//d
