# Tile constraints, functional mode

# Core clock
# The 1.6 GHz grade's constraints set core_clock_mhz before reading this file.
if {![info exists core_clock_mhz]} {
    set core_clock_mhz 1500
}
set core_period [format %.2f [expr {1e6 / $core_clock_mhz}]]

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# The layout flow reads this file with free_test_pins set, so that repair
# also sees the scan paths. Sign-off reads it as it stands.
if {![info exists free_test_pins]} {
    # Functional mode holds the test pins low
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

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
# Every tile port is registered inside the tile and at its far end in the
# top. On the top's side a core path has the spine register's clock to
# output (about 55 ps at SS), up to 250 um of spine wire with a repeater
# every 50 um (about 150 ps) and the clock skew between the levels (about
# 60 ps), 265 ps in all. Each side of the boundary therefore gets 40% of the
# period, 267 ps, and the tile keeps 400 ps for its own port register paths.
# For hold an input may change right at the clock edge, so the tile's input
# registers hold without help from the top. Ring ports are registered the
# same way and get 40% of the ring period.
set ring_period 8000
set core_inputs [get_ports {load_valid load_data* load_start load_tag* load_count* bitmap_credit scan_in*}]
set core_outputs [get_ports {load_credit load_hold bitmap_valid bitmap_data* bitmap_block* scan_out*}]
set ring_inputs [get_ports {ring_in_valid ring_in_flit*}]
set ring_outputs [get_ports {ring_out_valid ring_out_flit*}]

source /opt/signoff/sdc.tcl

# Core clock ports
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ring clock ports
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Resets
# rst_n and ring_rst_n are asynchronous. They reach the reset synchronizers'
# clear pins, the other domain's reset synchronizers in the crossing units,
# and through the cleared synchronizer outputs the gates of the handshake
# outputs. Bound each to one period of its own domain, so that an asserted
# reset closes a port within the port's own output budget, and leave hold to
# the synchronizers, which release on their own clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Every crossing is a two-stage synchronizer, or data held stable while its
# qualifier passes one. Bound the data to one core period, so that a word
# has settled before the synchronizer's output can select it, and leave hold
# to the synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
