# Tile constraints, scan shift mode

# Clocks
# The top drives both clock ports of a tile with its group's shift phase.
create_clock -name shift_clk -period 10000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds the test pins high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets
# Ports keep the functional split, 40% of the period on each side.
set shift_period 10000
set inputs [get_ports {load_valid load_data* load_start load_tag* load_count* bitmap_credit ring_in_valid ring_in_flit* scan_in*}]
set outputs [get_ports {load_credit load_hold bitmap_valid bitmap_data* bitmap_block* ring_out_valid ring_out_flit* scan_out*}]

source /opt/signoff/sdc.tcl

set shift_edge [at_mean_arrival shift_clk]
set_input_delay {*}$shift_edge -max [expr {0.4 * $shift_period}] $inputs
set_input_delay {*}$shift_edge -min 0 $inputs
set_output_delay {*}$shift_edge -max [expr {0.4 * $shift_period}] $outputs
set_output_delay {*}$shift_edge -min 0 $outputs

# Resets
# Both stay asynchronous, and in this mode they bypass the synchronizers
# into every register. Bound each to one shift period, within which every
# register takes one shift edge, and leave out hold, as the tester holds the
# resets still while it shifts.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
