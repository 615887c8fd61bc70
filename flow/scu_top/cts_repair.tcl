# Leg balance and timing repair after the tree

set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Read the constraints again with the tree built
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take the tile's clock latency from the mean register arrival that its
# views record, or from the flow's setting
# The port budgets and the skew count from the registers' mean arrival. The
# model's tree path is the latest register's (164 ps at SS where the mean
# is 144), and legs balanced to it left the tiles' registers 35 ps ahead of
# stop A's in flat timing. A tile built only to placement has no record.
proc recorded_latency {port corner {libs SLOW_LIB_FILES}} {
    foreach lib $::env($libs) {
        if {![string match *scu_tile* [file tail $lib]]} {
            continue
        }
        set path [file join [file dirname $lib] scu_tile_latency_$corner.txt]
        if {[file readable $path]} {
            set file [open $path]
            set record [read $file]
            close $file
            if {[dict exists $record $port]} {
                return [dict get $record $port]
            }
        }
    }
    return 0
}
set tile_latency [dict create]
foreach {port fallback} $::env(TOP_TILE_LATENCY) {
    set latency [recorded_latency $port slow]
    if {$latency <= 0} {
        set latency $fallback
    }
    dict set tile_latency $port $latency
    puts [format "Clock tree: tile latency on %s %.1f ps (%s)" $port $latency \
        [expr {$latency == $fallback ? "flow setting" : "tile record"}]]
}

# Measure the legs under the functional constraints
# The flow's constraints leave test_mode free, so the clocks would also be
# timed through the group muxes' test side, which spreads each pin's early
# and late arrival by up to 600 ps.
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find each leg: its first buffer, behind a group mux, and its sinks
# A column leg ends on two tile clock pins. A stop leg ends on a tree, which
# is followed through buffers and clock gates to the register clock pins.
proc leg_sinks {net} {
    set sinks {}
    set queue [list $net]
    for {set i 0} {$i < [llength $queue]} {incr i} {
        foreach iterm [[lindex $queue $i] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst isBlock]} {
                lappend sinks [list tile [$inst getName]/[[$iterm getMTerm] getName]]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [list register [$inst getName]/CLK]
            }
        }
    }
    return $sinks
}

proc find_legs {block port} {
    set legs [dict create]
    foreach inst [$block getInsts] {
        if {![regexp "^${port}_(column\\d|stop_a|stop_b)_\\d+\$" [$inst getName] -> tap]} {
            continue
        }
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver eq "NULL" || ![string match u_test_clock.* [[$driver getInst] getName]]} {
            continue
        }
        set group [regsub {.*gen_group\\?\[(\d)\\?\].*} [[$driver getInst] getName] {\1}]
        set last $inst
        while 1 {
            set next ""
            foreach iterm [[[$last findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [regexp "^${port}_${tap}_\\d+\$" [[$iterm getInst] getName]]} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} {
                break
            }
            set last $next
        }
        dict set legs "$tap/$group" [list $last [leg_sinks [[$last findITerm Y] getNet]]]
    }
    return $legs
}

# Clock arrival at a pin in one corner, midway between early and late
proc arrival_at {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Mean arrival of a leg's sinks at the slow corner, the tile's own latency
# included; a tree's sinks are sampled
proc leg_arrival {sinks port tile_latency corner} {
    set stride [expr {max(1, [llength $sinks] / 200)}]
    set arrivals {}
    for {set i 0} {$i < [llength $sinks]} {incr i $stride} {
        lassign [lindex $sinks $i] kind name
        set arrival [arrival_at [get_pins $name] $port $corner]
        if {$arrival eq ""} {
            continue
        }
        if {$kind eq "tile"} {
            set arrival [expr {$arrival + [dict get $tile_latency $port]}]
        }
        lappend arrivals $arrival
    }
    mean $arrivals
}

# Pad the early legs at their taps until each is within half a pad buffer
# of the latest leg of its clock
# The near legs, to columns 1 and 2 and stop B, leave the muxes with the
# same stage count as the far ones and so arrive early by their shorter
# wire. One pad buffer, about 20 ps at the slow corner, goes in ahead of a
# leg's last buffer in each round. A leg is padded only when it is more
# than half a pad short. The latest leg is taken once, before any pad:
# a pad can add more than its nominal delay, and a leg that it put past
# the latest would otherwise move the target for every other leg, which
# once raised the insertion by 120 ps in 20 rounds. At the leg's root a pad
# would take the mux's slow edge and cost three pads' delay.
set pad_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set half_step 12
set pads 0
# The ring legs are brought to TOP_RING_LEAD ps ahead of the latest core
# leg. Shift mode clocks both trees from one phase, and the ring tree, some
# 100 ps earlier, would miss hold on every step from a ring register to a
# core one.
set core_latest 0
foreach port {clk ring_clk} {
    set legs [find_legs $block $port]
    for {set round 0} {$round < 20} {incr round} {
        set arrivals [dict create]
        dict for {leg entry} $legs {
            dict set arrivals $leg [leg_arrival [lindex $entry 1] $port $tile_latency $corner]
        }
        if {$round == 0} {
            dict for {leg arrival} $arrivals {
                puts [format "Clock tree: %s leg %s %.1f ps before padding" $port $leg $arrival]
            }
        }
        if {$round == 0} {
            set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
            if {$port eq "clk"} {
                set core_latest $latest
            } else {
                set latest [expr {max($latest, $core_latest - $::env(TOP_RING_LEAD))}]
            }
        }
        set padded 0
        dict for {leg entry} $legs {
            if {[dict get $arrivals $leg] >= $latest - $half_step} {
                continue
            }
            set last [lindex $entry 0]
            set input [$last findITerm A]
            set source [$input getNet]
            set pad [odb::dbInst_create $block $pad_master "${port}_pad_$pads"]
            set net [odb::dbNet_create $block "${port}_pad_net_$pads"]
            $net setSigType CLOCK
            $input disconnect
            $input connect $net
            [$pad findITerm A] connect $source
            [$pad findITerm Y] connect $net
            $pad setLocation {*}[$last getLocation]
            $pad setPlacementStatus PLACED
            incr pads
            incr padded
        }
        if {!$padded} {
            break
        }
        estimate_parasitics -placement
    }
    dict for {leg arrival} $arrivals {
        puts [format "Clock tree: %s leg %s %.1f ps" $port $leg $arrival]
    }
}
puts "Clock tree: $pads pad buffers at the leg taps"

global_connect

# Report insertion and skew at each corner over every core register
# A tile's registers count at its clock pin plus its own latency, from its
# model of that corner. The shift divider's two flops are clocked from the
# trunk's end, ahead of the group muxes, and have no functional path, so
# they are reported apart.
set fast_latency [recorded_latency clk fast FAST_LIB_FILES]
foreach corner $::env(CORNERS) {
    set arrivals {}
    set pins [dict create]
    foreach pin [concat [all_registers -clock [get_clocks clk] -clock_pins] [get_pins u_tile_*/clk]] {
        dict set pins [get_full_name $pin] $pin
    }
    foreach pin [dict values $pins] {
        set arrival [arrival_at $pin clk $corner]
        if {[string match u_test_clock.* [get_full_name $pin]]} {
            puts [format "Clock tree: clk at %s, divider %s at %.1f ps" $corner [get_full_name $pin] $arrival]
            continue
        }
        if {$arrival eq ""} {
            continue
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "scu_tile"} {
            set arrival [expr {$arrival + ($corner eq "fast" ? $fast_latency : [dict get $tile_latency clk])}]
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    set sorted [lsort -real -index 0 $arrivals]
    foreach entry [list [lindex $sorted 0] [lindex $sorted end]] {
        puts [format "Clock tree: clk at %s, %s at %.1f ps" $corner [lindex $entry 1] [lindex $entry 0]]
    }
    set sorted [lmap entry $sorted {lindex $entry 0}]
    puts [format "Clock tree: clk at %s, %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $corner \
        [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Time both modes for the repair
source [file join [file dirname [info script]] modes.tcl]
time_both_modes
estimate_parasitics -placement
report_scenes "clock tree"

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the tree's pads and the repairs' buffers
detailed_placement
check_placement -verbose
report_scenes "clock tree repair"
report_worst_slack -max
report_worst_slack -min
