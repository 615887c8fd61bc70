# Crosstalk ECO on the routed tile

set out $::env(ECO_RESULTS)
set round $::env(ECO_ROUND)

# Read the routed tile
foreach lib [lsort -unique [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)]] {
    read_liberty $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/eco_in.spef
read_spef -name routed $out/eco_in.spef

# Read the bound's two views of the same wires
# Setup is bounded with every coupling capacitance counted twice, and hold
# with none, as in the project's crosstalk check.
read_spef -name bound_late -coupling_reduction_factor 2 $out/eco_in.spef
read_spef -name bound_early -coupling_reduction_factor 0 $out/eco_in.spef
file delete $out/eco_in.spef

# Time both modes, normal and under the bound
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(ECO_SLOW_LIBS) -spef routed
    define_scene ${mode}_fast -mode $mode -liberty $::env(ECO_FAST_LIBS) -spef routed
    define_scene ${mode}_bound_slow -mode $mode -liberty $::env(ECO_SLOW_LIBS) -spef bound_late
    define_scene ${mode}_bound_fast -mode $mode -liberty $::env(ECO_FAST_LIBS) -spef bound_early
    read_sdc $::env(ECO_[string toupper $mode]_SDC)
    set_propagated_clock [all_clocks]
}
set_mode func

proc worst {scene side} {
    expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}
}

proc slack_line {label} {
    foreach mode {func shift} {
        puts [format "ECO %-20s %-5s setup %7.1f ps, hold %6.1f ps fast; bound setup %7.1f ps, hold %6.1f ps" \
            $label $mode [worst ${mode}_slow max] [worst ${mode}_fast min] \
            [worst ${mode}_bound_slow max] [worst ${mode}_bound_fast min]]
    }
}

# Cell area against the rows, as the utilization check counts it
proc row_area {block} {
    set x0 1e30; set y0 1e30; set x1 -1e30; set y1 -1e30
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    expr {($x1 - $x0) * double($y1 - $y0)}
}

proc utilization {block} {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} {
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    expr {100.0 * $area / [row_area $block]}
}

# Record each cell's master and place before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Take out the fill, so that resized and new cells find room
set fill_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fill_masters [[$inst getMaster] getName]
    }
}
set fill_masters [lsort -unique $fill_masters]
remove_fillers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

slack_line "as routed"
puts [format "ECO utilization as routed %.2f%%" [utilization $block]]

# Cells of the buffer trees behind the named ports, as a dictionary of names
proc constant_tree_cells {block ports} {
    set cells [dict create]
    set nets {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]]
                || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

# Recover area where the routed tile is over its band
# Cells on paths with more than 30 ps of setup slack in every scene take
# smaller sizes of the same threshold voltage. At 1.6 GHz the tile's hold
# repair left it 0.1 points over the band, and smaller loads on the query
# bounds' fan-out also shortened the bound's worst path.
set area_limit [expr {$::env(ECO_UTIL_LIMIT) - 0.02}]
set recovered [dict create]
if {$round == 1 && [utilization $block] > $area_limit} {
    repair_timing -recover_power 100 -setup_margin 30 -skip_cell_moves -skip_vt_swap
    # The scan enable and test mode trees are held constant in both modes,
    # so the timer gives their nets no slew and the recovery sizes their
    # cells down blind: one INVx3, a CKINVDCx20 before, then drove 33 scan
    # enable pins at 330 ps in sign-off's slew check, against 320 ps. Those
    # cells keep their masters.
    set held [constant_tree_cells $block {scan_en test_mode}]
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            continue
        }
        if {[dict exists $held $name]} {
            $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
            incr restored
        } else {
            dict set recovered $name 1
        }
    }
    puts "ECO $restored cells of the constant scan enable and test mode trees kept as they were"
    slack_line "after area recovery"
    puts [format "ECO utilization after area recovery %.2f%%, %d cells smaller" \
        [utilization $block] [dict size $recovered]]
}

# Speed up the cells on paths that miss the bound
# Paths within 5 ps of the bound count as missing it, since flat timing
# reads the tile's paths with the top's clock tree. The tile sits at the
# top of its utilization band, so each cell first
# tries its SLVT twin of the same size, which costs no area, and takes a
# larger size only while the area stays under the band. A change stands
# if it leaves more slack at the cell's output and at the drivers of its
# inputs.
set setup_margin 5.0
set used [utilization $block]
set core_area [expr {[row_area $block] / 100.0}]

proc faster_masters {master} {
    if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> kind size suffix vt]} {
        return {}
    }
    set twins {}
    set larger {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp "^${kind}x(\\d+)f?_ASAP7_75t_(\\w+)\$" [$other getName] -> other_size other_vt]} {
                continue
            }
            if {$other_size == $size && $other_vt eq "SL" && $vt ne "SL"
                && [$other getWidth] == [$master getWidth]} {
                lappend twins $other
            } elseif {$other_size > $size && $other_size <= 12 && ($other_vt eq $vt || $other_vt eq "SL")} {
                lappend larger [list $other_size $other]
            }
        }
    }
    list $twins [lmap step [lsort -integer -index 0 $larger] {lindex $step 1}]
}

proc stage_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set worst [expr {min($worst, [get_property [sta::db_to_sta_pin $driver] slack_max])}]
                }
            }
        } else {
            set worst [expr {min($worst, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
        }
    }
    return $worst
}

proc late_stages {margin} {
    set stages {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] && $inst ni $stages} {
                lappend stages $inst
            }
        }
    }
    return $stages
}

set sized {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set stages [late_stages $setup_margin]
    if {![llength $stages]} {
        break
    }
    foreach inst $stages {
        set own [$inst getMaster]
        set best $own
        set best_slack [stage_slack $inst]
        if {$best_slack >= $setup_margin} {
            continue
        }
        lassign [faster_masters $own] twins larger
        foreach step [concat $twins $larger] {
            set grown [expr {([$step getWidth] - [$own getWidth]) * double([$own getHeight]) / $core_area}]
            if {$grown > 0 && $used + $grown > $area_limit} {
                continue
            }
            $inst swapMaster $step
            set slack [stage_slack $inst]
            if {$slack > $best_slack + 0.5} {
                set best $step
                set best_slack $slack
            }
        }
        $inst swapMaster $best
        set used [expr {$used + ([$best getWidth] - [$own getWidth]) * double([$own getHeight]) / $core_area}]
        if {$best ne $own && $inst ni $sized} {
            lappend sized $inst
        }
    }
    puts "ECO sizing pass $pass: [llength $stages] cells on failing paths, [llength $sized] changed"
}
slack_line "after sizing"
puts [format "ECO utilization after sizing %.2f%%" [utilization $block]]

# Space out the long nets that still miss the bound, in the first round
# What sizing leaves is delay in the coupled wires themselves, such as the
# query bounds' fan-out trees across the lane array, which couple for a
# third to a half of their capacitance. Each signal net of a failing path
# with more than 20 um of wire gets three times the spacing and is routed
# again below. The rule is given out in the first round alone, since the
# new routes move their neighbours too, which only a later round times.
set spaced {}
if {$round == 1} {
    create_ndr -name xtalk_space -spacing *3
    set spacing_rule [$block findNonDefaultRule xtalk_space]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set sta_net [get_nets -quiet -of_objects [get_property $point pin]]
            if {![llength $sta_net]} {
                continue
            }
            set net [sta::sta_to_db_net $sta_net]
            if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL"
                || [llength [$net getBTerms]]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL" && [ord::dbu_to_microns [$wire getLength]] > 20} {
                $net setNonDefaultRule $spacing_rule
                lappend spaced $net
            }
        }
    }
}
puts "ECO [llength $spaced] long nets of failing paths spaced out"

# Repair hold in both modes, normal and under the bound, where it fails
# A positive margin padded every endpoint within it, 320 buffers when the
# worst was 1.7 ps in hand, and took the tile over its utilization band.
set hold_worst 1e30
foreach scene {func_fast shift_fast func_bound_fast shift_bound_fast} {
    set hold_worst [expr {min($hold_worst, [worst $scene min])}]
}
if {$hold_worst < 0} {
    repair_timing -hold -hold_margin 0 -skip_cell_moves
}
slack_line "after hold repair"
puts [format "ECO utilization after hold repair %.2f%%" [utilization $block]]

# Find what changed
set moved {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend moved $inst
    }
}
puts "ECO [llength $added] cells added, [llength $moved] cells resized or swapped"

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net on a cell that moved, is new or was made smaller,
# and the spaced nets
# A smaller cell keeps its place, but its pins move under the old wires.
set touched [dict create]
foreach inst [concat $added $moved] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [$inst getLocation]
        && ![dict exists $recovered $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $spaced {
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $out/eco${round}_drc.rpt -verbose 1

# Fill and connect again
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
puts "ECO written to $::env(ECO_OUT)"
