# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# Name the port at the root of a clock net, through tree buffers only
# Leaves behind a clock gate give an empty name, since the gate's enable
# would stop the macros' clock too.
proc root_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Find the leaves of the register trees
# A leaf is a net that a tree buffer drives and that reaches register
# clock pins.
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        dict set leaves [$net getName] [list $net [root_port $net] {*}[pin_location $driver]]
    }
}

# Group the SRAM clock pins by macro pair
# The two macros of a pair face each other across their channel, with
# their clock pins at its north end.
set pairs [dict create]
foreach {iterm root} $::sram_clock_pins {
    regexp {g_macro\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> index
    dict lappend pairs $index $iterm
}
set port [root_port [lindex $::sram_clock_pins 1]]

# Give each pair a branch of two buffers, tapped off the register tree
# The macros' pins lie some 45 um beyond the nearest leaf buffer. The
# branch joins the tree one level above that leaf, with its first buffer
# beside the leaf's own driver, so the tree's nets gain only a short stub.
# The first buffer drives the wire to the second, which sits at the pins,
# and the two match the leaf level's delay, so the macros are clocked with
# their registers.
set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]

proc add_buffer {block master name input location} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block "clknet_[string range $name 7 end]"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
}

dict for {index iterms} $pairs {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [tcl::mathfunc::min {*}$ys]

    set best ""
    set best_distance inf
    dict for {name leaf} $leaves {
        lassign $leaf net leaf_port leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_port eq $port && $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf [[driver_of $best] getInst]
    set parent [[driver_of [[$leaf findITerm A] getNet]] getInst]
    set tap [[$parent findITerm A] getNet]

    set branch [add_buffer $block $master "clkbuf_sram_${index}_0" $tap [$parent getLocation]]
    set net [add_buffer $block $master "clkbuf_sram_${index}_1" $branch \
        [list [expr {$x - [$master getWidth] / 2}] [expr {$y - round(2.0 * $dbu)}]]]
    foreach iterm $iterms {
        $iterm connect $net
    }
    puts [format "Clock tree: SRAM pair %d from %s beside %s, leaf %s %.1f um from the pins" \
        $index [$tap getName] [$parent getName] [$leaf getName] [ord::dbu_to_microns $best_distance]]
}

# Spread the tree's large buffers off the rows' ends and apart, where the
# grade asks for it (cts.mk)
if {$::env(TREE_SPREAD_UM) > 0} {
    source $::env(TREE_SPREAD_TCL)
    spread_tree_buffers $::env(TREE_SPREAD_UM) $::env(TREE_SPREAD_MIN_DRIVE)
    detailed_placement
}

# Read the constraints again with the tree built
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the ring tree to just ahead of the core tree
# Shift mode drives both trees from one clock, so the crossings and the
# chains' steps between them are timed there. The ring tree, a third as
# deep, would reach its registers some 70 ps earlier and cost a hold buffer
# on every crossing from the ring side. Buffers at its root bring it to
# RING_CLOCK_LEAD ps ahead of the core tree at the slow corner, within half
# a buffer's delay, which keeps each chain's one step from the core tree to
# the ring tree held.
set corner [lindex $::env(CORNERS) 0]
set core_arrival [mean_clock_arrival clk $corner]
set ring_port [$block findBTerm ring_clk]
set ring_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set half_step 10
set count 0
while {[mean_clock_arrival ring_clk $corner] < $core_arrival - $::env(RING_CLOCK_LEAD) - $half_step} {
    set root [$ring_port getNet]
    set buffer [odb::dbInst_create $block $ring_master "clkbuf_ring_delay_$count"]
    set net [odb::dbNet_create $block "clknet_ring_delay_$count"]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    lassign [pin_location [lindex [$net getITerms] 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
}
puts [format "Clock tree: %d buffers ahead of the ring tree, ring %.1f ps and core %.1f ps at the %s corner" \
    $count [mean_clock_arrival ring_clk $corner] $core_arrival $corner]

# Connect the new buffers' supplies, then read the constraints once more
# for the final tree
global_connect
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree's latency at each corner
foreach corner $::env(CORNERS) {
    report_clock_latency -clock clk -corner $corner
}

# Repair hold at both corners, then legalize
# Setup is left to the repair after global routing, with better parasitics.
# Here one endpoint missed it, and its repair resized 8,879 cells for 45 um2
# that the tile's outline does not spare.
repair_timing_helper -hold
detailed_placement
check_placement -verbose
