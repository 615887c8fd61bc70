# scu_top scan shift mode
# Times in ps, capacitances in fF.

# Tester clock on port clk
create_clock -name test_clk -period 2500 [get_ports clk]

# Create each group's phase at its core and ring clock muxes, which pass the
# Johnson counter's outputs in this mode. Phase g rises on test clock edge g
# of every four and stays high for two test clock periods.
foreach group {0 1 2 3} {
    set muxes [get_pins "u_test_clock.gen_group\[$group\].u_*_mux.u_mux/Y"]
    set rise [expr {2 * $group + 1}]
    create_generated_clock -name shift_clk$group -source [get_ports clk] -master_clock test_clk \
        -edges [list $rise [expr {$rise + 4}] [expr {$rise + 8}]] $muxes
}

# Forward phase 0 to the tester on scan_clk_out
create_generated_clock -name shift_clk0_out -source [get_ports clk] -master_clock test_clk \
    -edges {1 5 9} [get_ports scan_clk_out]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls high: the muxes pass the phases and every register shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The page buffer SRAMs have a typical view only, so they get twice the derate.
# They are present only when the tiles are read as netlists for flat timing.
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {result_valid result_data[*] result_tag[*] result_block[*] result_mask[*]}]

source /opt/signoff/sdc.tcl

# Functional ports, which reach only the top's registers in group 0, 50% of the phase period
set phase0 [at_mean_arrival shift_clk0]
set functional_in [get_ports {ingress_valid ingress_data[*] result_ready ring_in_valid ring_in_flit[*]}]
set functional_out [get_ports {ingress_ready result_valid result_data[*] result_tag[*] result_block[*]
                               result_mask[*] ring_out_valid ring_out_flit[*]}]
set_input_delay {*}$phase0 -max 5000 $functional_in
set_input_delay {*}$phase0 -min 0 $functional_in
set_output_delay {*}$phase0 -max 5000 $functional_out
set_output_delay {*}$phase0 -min 0 $functional_out

# Scan chains, 50% of the phase period against their own group's phase.
# Chains 0 to 3 lie in the top, which joins group 0, and chains 4t + 4 to
# 4t + 7 in tile t, which sits in column t or 7 - t.
foreach group {0 1 2 3} {
    set chains {}
    if {$group == 0} {
        lappend chains 0 1 2 3
    }
    foreach tile [list $group [expr {7 - $group}]] {
        for {set i 0} {$i < 4} {incr i} {
            lappend chains [expr {4 * $tile + 4 + $i}]
        }
    }
    set phase [at_mean_arrival shift_clk$group]
    set chain_in [get_ports [lmap chain $chains {string cat scan_in\[ $chain \]}]]
    set chain_out [get_ports [lmap chain $chains {string cat scan_out\[ $chain \]}]]
    set_input_delay {*}$phase -max 5000 $chain_in
    set_input_delay {*}$phase -min 0 $chain_in
    set_output_delay {*}$phase -max 5000 $chain_out
    set_output_delay {*}$phase -min 0 $chain_out
}

# Both resets are asynchronous, and in this mode they bypass the synchronizers
# into every register. The input delays only start their paths, and each is
# bounded by one phase period, within which every group takes one shift
# edge. They have no hold check.
set_input_delay 0 -clock shift_clk0 [get_ports {rst_n ring_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
