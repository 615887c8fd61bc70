# scu_top constraints, 1.6 GHz grade, functional mode
# The released grade's constraints with the core clock at 1.6 GHz

set core_clock_mhz 1600
source [file join [file dirname [info script]] scu_top_func.sdc]

# Scan chain steps from the core clock into the ring clock
# Each chain steps once from a core register to a ring register. Functional
# mode holds scan_en low, so the step carries no data here. At 1.5 GHz the
# ring period is exactly twelve core periods and the step is timed over a
# whole core period. At 1.6 GHz it is 12.8, so the nearest edges stand
# 125 ps apart, and the step is bounded like the crossings instead.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -through $scan_inputs -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks clk] -through $scan_inputs -to [get_clocks ring_clk]
}
