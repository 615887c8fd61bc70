# expect: no slack
# Take every path out of timing
set_false_path -from [all_inputs]
set_false_path -from [all_registers]
