# scu_top functional mode
# Times in ps, capacitances in fF.

# Core clock
# The 1.6 GHz grade's constraints set core_clock_mhz before reading this file.
if {![info exists core_clock_mhz]} {
    set core_clock_mhz 1500
}
set core_period [format %.2f [expr {1e6 / $core_clock_mhz}]]

# Core and ring clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls low: every group mux passes the functional clocks
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Ingress from the memory controller, 40% of the core period
set core [at_mean_arrival clk]
set ingress_budget [format %.2f [expr {0.4e6 / $core_clock_mhz}]]
set result_budget [format %.2f [expr {0.5e6 / $core_clock_mhz}]]
set ingress_in [get_ports {ingress_valid ingress_data[*]}]
set_input_delay {*}$core -max $ingress_budget $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max $ingress_budget [get_ports ingress_ready]
set_output_delay {*}$core -min 0 [get_ports ingress_ready]

# Result towards the DMA engine, 50% of the core period
set result_out [get_ports {result_valid result_data[*] result_tag[*] result_block[*] result_mask[*]}]
set_output_delay {*}$core -max $result_budget $result_out
set_output_delay {*}$core -min 0 $result_out
set_input_delay {*}$core -max $result_budget [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]

# Scan ports, idle in this mode, 50% of the core period
set_input_delay {*}$core -max $result_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $result_budget [get_ports {scan_out[*] scan_clk_out}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*] scan_clk_out}]

# Register ring, 50% of the ring period
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_flit[*]}]
set ring_out [get_ports {ring_out_valid ring_out_flit[*]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Both resets are asynchronous and released through synchronizers, so they
# have no hold check. The input delays only start their paths, and the max
# delays bound them. Assertion must close ingress_ready and result_valid
# within the core cycle in which rst_n falls. Every other register only has
# to see it well within the reset's minimum length of 64 ns, so
# four core periods, which cover the far tiles' own reset gating.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {ingress_ready result_valid}]
set_max_delay [format %.2f [expr {4e6 / $core_clock_mhz}]] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Stop B gates the far tiles' load_valid, load_start and bitmap_credit with the
# synchronized core reset, so that they close as rst_n falls. Its own link
# registers leave reset one cycle after that synchronizer, so when the
# synchronizer releases, the gates' other inputs are still low for a cycle.
# The release therefore has two core periods to reach the far tiles. An
# assertion in scu_spine_stop checks in every bench run that those register
# inputs are low in the cycle after the release.
set core_reset_release [get_cells {u_core_reset.stage[1]*}]
set far_link_names {}
foreach tile {2 3 4 5} {
    foreach pin {load_valid load_start bitmap_credit} {
        lappend far_link_names u_tile_$tile/$pin
    }
}
set far_link_inputs [get_pins $far_link_names]
set_multicycle_path 2 -setup -from $core_reset_release -to $far_link_inputs
set_multicycle_path 1 -hold -from $core_reset_release -to $far_link_inputs

# ring_rst_n must close ring_out_valid within the ring cycle in which it falls
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between the core and ring clocks. Each is bounded by one core
# period without clock latency, so that it lands well within the two
# synchronizer cycles of its destination, and has no hold check, because the
# clocks are asynchronous.

# Descriptor FIFO write pointer, Gray coded, into the core clock
set write_pointer_sync [get_cells {u_desc_fifo.u_write_pointer_sync.stage[0]*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks ring_clk] -to $write_pointer_sync

# Descriptor FIFO entries, held from the push until the pointer has crossed
set desc_entries [get_cells {u_desc_fifo.entry*}]
set_max_delay $core_period -ignore_clock_latency -from $desc_entries -to [get_clocks clk]
set_false_path -hold -from $desc_entries -to [get_clocks clk]

# Descriptor FIFO read pointer, Gray coded, into the ring clock
set read_pointer_sync [get_cells {u_desc_fifo.u_read_pointer_sync.stage[0]*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk] -to $read_pointer_sync

# Tile holds, levels that change at most once per BIST run, into the ring clock
set hold_sync [get_cells {u_ring.u_hold_sync.stage[0]*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $hold_sync
set_false_path -hold -from [get_clocks clk] -to $hold_sync

# Match count request toggle into the ring clock
set request_sync [get_cells {u_ring.u_request_sync.stage[0]*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $request_sync
set_false_path -hold -from [get_clocks clk] -to $request_sync

# Match count copies, held from the request toggle until its acknowledge
set count_hold [get_cells {u_merge.count_hold*}]
set_max_delay $core_period -ignore_clock_latency -from $count_hold -to [get_clocks ring_clk]
set_false_path -hold -from $count_hold -to [get_clocks ring_clk]

# Match count acknowledge toggle into the core clock
set acknowledge_sync [get_cells {u_merge.u_acknowledge_sync.stage[0]*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks ring_clk] -to $acknowledge_sync
