# expect: is not a workload table
# Leave out the clock period that the rates count in
/^# period_ns /d
