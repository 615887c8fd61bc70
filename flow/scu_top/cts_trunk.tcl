# Clock trunks and legs
#
# Both clocks enter at the southwest corner and reach every tile through
# the group muxes of the test clock unit, which sit in stop B at the spine's
# midpoint. Each clock gets the same built structure:
#
#   trunk  port, north on M7 through the strip to the spine's centre line,
#          then east on M6 to the muxes, buffered at an even spacing, on
#          double width and spacing
#   legs   from each group mux, the same number of buffer stages to each of
#          its taps: one tap per tile column, beside the clock pins of its
#          two tiles, and for group 0 also one tap at stop A and one at
#          stop B, where the top's own registers lie
#   trees  built by the tree builder below the stop A and stop B taps only;
#          the column taps drive their two tile pins directly
#
# Column 0 and stop A lie some 230 um west of the muxes and column 3 as far
# east, columns 1 and 2 and stop B close by. Equal stage counts leave the
# near legs early by their shorter wire; the insertion and skew scripts
# measure the tiles' and the stops' arrivals after the tree and set the
# padding of the near legs from them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_buffer [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set ::trunk_count 0
set spacing [expr {$::env(TOP_TRUNK_SPACING) * $dbu}]
set stages $::env(TOP_LEG_STAGES)

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# Lay a buffer at each point, each driving the next, from the given net
# The loads move from the source net to the last buffer's net. The nets of
# the chain are returned, each with the places of its two ends.
proc lay_chain {block name source points loads} {
    set net $source
    set from [lindex $points 0]
    set chain {}
    foreach point $points {
        lassign $point x y
        set inst [odb::dbInst_create $block $::trunk_buffer "${name}_[incr ::trunk_count]"]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        if {$net ne $source} {
            lappend chain [list $net {*}$from $x $y]
        }
        set net [odb::dbNet_create $block "${name}_net_$::trunk_count"]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        set from $point
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    lappend chain [list $net {*}$from {*}$from]
    return $chain
}

# Split each run between corners into equal steps at most the spacing long
proc path_points {corners spacing} {
    set points {}
    for {set i 1} {$i < [llength $corners]} {incr i} {
        lassign [lindex $corners [expr {$i - 1}]] x1 y1
        lassign [lindex $corners $i] x2 y2
        set parts [expr {max(1, int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / double($spacing))))}]
        for {set part 1} {$part <= $parts} {incr part} {
            lappend points [list [expr {$x1 + ($x2 - $x1) * $part / $parts}] [expr {$y1 + ($y2 - $y1) * $part / $parts}]]
        }
    }
    return $points
}

# Keep a chain's nets to the layer of their run and to the trunk's rule
# A net along the strip runs on M7, one along the spine on M6; the one that
# turns the corner may use both. The last net of a leg is left to the tree.
proc route_chain {chain} {
    foreach link $chain {
        lassign $link net x1 y1 x2 y2
        set layers [expr {$x1 == $x2 ? "M7" : ($y1 == $y2 ? "M6" : "M6-M7")}]
        set_net_routing -layers $layers [get_nets [$net getName]]
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# Find the spine's centre line between the two tile rows
set north [[$block getDieArea] yMax]
set south 0
foreach inst [$block getInsts] {
    if {[string match u_tile_* [$inst getName]]} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set south [expr {max($south, [$box yMax])}]
        } else {
            set north [expr {min($north, [$box yMin])}]
        }
    }
}
set centre [expr {($north + $south) / 2}]

create_ndr -name clock_trunk -width *2 -spacing *2

set stop_taps {}
foreach {port kind} {clk core ring_clk ring} {
    # Find the group muxes of this clock by instance path
    set muxes {}
    for {set group 0} {$group < 4} {incr group} {
        set mux [$block findInst "u_test_clock.gen_group\[$group\].u_${kind}_mux.u_mux"]
        if {$mux eq "NULL"} {
            utl::error FLW 960 "Group $group has no $kind clock mux"
        }
        lappend muxes $mux
    }
    lassign [location [[lindex $muxes 0] findITerm Y]] mux_x

    # Lay the trunk from the port to the muxes
    set bterm [$block findBTerm $port]
    set source [$bterm getNet]
    set port_x [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xCenter]
    set corners [list [list $port_x 0] [list $port_x $centre] [list $mux_x $centre]]
    set loads [$source getITerms]
    route_chain [lrange [lay_chain $block ${port}_trunk $source [path_points $corners $spacing] $loads] 0 end-1]

    # Lay the legs from each mux to its taps
    # A column tap takes the clock pins of both tiles of its column. Group 0
    # also clocks the top's registers: those well west of the muxes from a
    # tap at stop A, the rest from one at stop B.
    for {set group 0} {$group < 4} {incr group} {
        set output [[[lindex $muxes $group] findITerm Y] getNet]
        set taps [dict create]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match u_tile_* [[$iterm getInst] getName]]} {
                dict lappend taps column$group $iterm
            } elseif {[lindex [location $iterm] 0] < $mux_x - 100 * $dbu} {
                dict lappend taps stop_a $iterm
            } else {
                dict lappend taps stop_b $iterm
            }
        }
        dict for {tap loads} $taps {
            set xs [lmap iterm $loads {lindex [location $iterm] 0}]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            # Start each leg beside its mux, which is a small AND-OR cell and
            # would be slow into a long wire, and end it at the tap
            set points {}
            for {set stage 0} {$stage < $stages} {incr stage} {
                lappend points [list [expr {$mux_x + ($x - $mux_x) * $stage / ($stages - 1)}] $centre]
            }
            set chain [lay_chain $block ${port}_$tap $output $points $loads]
            route_chain [lrange $chain 0 end-1]
            if {[string match stop_* $tap]} {
                lappend stop_taps [[lindex $chain end 0] getName]
            }
        }
    }
}
puts "Clock trunks and legs: $::trunk_count buffers, trees below [llength $stop_taps] stop taps"

# Build the trees below the stop taps alone, so that the trunks and legs stay
set ::env(CTS_ARGS) [list -clk_nets $stop_taps -buf_list $::env(CTS_BUF_LIST) -repair_clock_nets]
