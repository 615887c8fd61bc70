# scu_top constraints for the layout flow

# Take the functional constraints, then free the test controls, so that the
# scan paths between registers are timed and repaired as well
source [file join [file dirname [info script]] scu_top_func.sdc]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Each scan chain steps once from the core clock's registers to the ring
# clock's, since the stitch orders them so. With scan_en free that step is
# timed here, and it is bounded like the crossings, because in functional
# mode it carries no data and in shift both ends take phase 0. The chains
# are stitched after placement, so before then there are no scan inputs.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -through $scan_inputs -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks clk] -through $scan_inputs -to [get_clocks ring_clk]
}

# The tiles' scan inputs and every scan output carry data in shift alone,
# where each has half of a 10 ns phase, 15 core periods at 1.5 GHz (at
# 1.6 GHz the phase holds 16, so 15 stays inside it). Against the core
# clock they would hold the paths from the far tiles' chain ends to a third
# of a period, so their setup gets those 15 periods and their hold stays at
# the launching edge. The top's own scan inputs reach their chains' first
# scan pins ungated, which functional mode times, so they keep its budget.
set tile_scan_in {}
for {set bit 4} {$bit < 36} {incr bit} {
    lappend tile_scan_in "scan_in\[$bit\]"
}
set scan_in_ports [get_ports $tile_scan_in]
set scan_out_ports [get_ports {scan_out[*] scan_clk_out}]
set_multicycle_path 15 -setup -from $scan_in_ports
set_multicycle_path 14 -hold -from $scan_in_ports
set_multicycle_path 15 -setup -to $scan_out_ports
set_multicycle_path 14 -hold -to $scan_out_ports
