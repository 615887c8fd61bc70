# expect: yet has timed paths
# Leave test_mode free in functional mode, so the Johnson counter runs
unset_case_analysis [get_ports test_mode]
