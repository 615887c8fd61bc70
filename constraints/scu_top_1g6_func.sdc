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
# bounded like the crossings instead. Each bound names the scan inputs at
# the far end of a step, found from each ring register's output through
# buffers, so that it matches only steps that the layout has.
proc scan_steps_into {clock} {
    set registers [dict create]
    foreach cell [all_registers -clock $clock] {
        dict set registers [get_full_name $cell] 1
    }
    set far_ends {}
    set frontier [all_registers -clock [get_clocks ring_clk] -output_pins]
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[get_property $load lib_pin_name] eq "SI"} {
                    if {[dict exists $registers [get_full_name $cell]]} {
                        lappend far_ends $load
                    }
                } elseif {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set frontier $next
    }
    return $far_ends
}
set ring_scan_inputs [get_pins -quiet -of_objects [all_registers -clock [get_clocks ring_clk]] -filter "lib_pin_name == SI"]
if {[llength $ring_scan_inputs]} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $ring_scan_inputs
    set_false_path -hold -from [get_clocks clk] -to $ring_scan_inputs
}
set core_scan_inputs [scan_steps_into [get_clocks clk]]
if {[llength $core_scan_inputs]} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_scan_inputs
    set_false_path -hold -from [get_clocks ring_clk] -to $core_scan_inputs
}
