# Clock tree preparation

# Estimate clock wires as M5, where the tree's upper levels route
# The platform's clock value is 51 ohm/um, where M5 has 19, so the stock
# estimate builds a slower tree than the wires give.
set_wire_rc -clock -layer M5

# Bound the clock slew at the slow corner
set_max_transition $::env(CTS_MAX_SLEW) -clock_path [all_clocks]

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well
# before the registers that feed them. They go back on the register tree
# once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend ::sram_clock_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "Clock tree: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins held back"
