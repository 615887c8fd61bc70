# scu_top constraints, 1.6 GHz grade, functional mode
# The released grade's constraints with the core clock at 1.6 GHz

set core_clock_mhz 1600
source [file join [file dirname [info script]] scu_top_func.sdc]

# Scan chain steps between the core and ring clocks
# Each chain steps from its core registers to its ring registers, and a
# chain whose ring registers are all synchronizer first stages steps back to
# one core register at its end. Functional mode holds scan_en low, so these
# steps carry no data here. At 1.5 GHz the ring period is exactly twelve
# core periods and a step is timed over a whole core period. At 1.6 GHz it
# is 12.8, so the nearest edges stand 125 ps apart, and the steps are
# bounded like the crossings instead.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
    foreach {launch capture} {clk ring_clk ring_clk clk} {
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -through $scan_inputs -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -through $scan_inputs -to [get_clocks $capture]
    }
}
