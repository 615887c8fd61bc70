# Tile constraints for the layout flow

# Read the functional constraints with test_mode and scan_en left free, so
# that repair also works on the scan paths and on the test bypass of the
# reset synchronizers.
set free_test_pins 1
source [file join [file dirname [info script]] scu_tile_func.sdc]

# Test pins
# Both hold still within a mode, and sign-off holds them by case analysis.
# Here their paths to registers get a bound of two core periods and no
# clock, so that scan_en and test_mode get buffer trees, every scan enable
# pin is timed, and no hold buffers go on them. Their paths to outputs pass
# only the reset gates of the handshake outputs, which the resets' own
# bounds cover.
set_max_delay [expr {2 * $core_period}] -from [get_ports {test_mode scan_en}] -to [all_registers -data_pins]

# Crossings in shift mode
# Shift mode clocks both trees from one pin, so there the crossings between
# clk and ring_clk keep their hold checks. Check them here too, so that the
# tree builder and hold repair see those paths.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Skew between the clock pins in shift
# In shift mode the top drives clk and ring_clk from one phase through
# separate legs. Flat timing of the finished top put the ring pin up to
# about 150 ps after the core pin at the slow corner, derates included,
# which the tile's own constraints cannot see. The crossings carry that as
# hold uncertainty here, so that hold repair pads them for it.
set_clock_uncertainty -hold 130 -from [get_clocks clk] -to [get_clocks ring_clk]
set_clock_uncertainty -hold 40 -from [get_clocks ring_clk] -to [get_clocks clk]
