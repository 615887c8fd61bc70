# Flat timing of the top with its tiles

set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORT)
set failures {}

proc stop {reason} {
    puts "FAIL flat $::mode $::corner: $reason"
    exit 1
}

# Print one figure, judged against its target if it has one
proc figure {name value {target {}}} {
    if {$target eq {}} {
        puts [format "figure %s %s %s %s info" $::mode $::corner $name $value]
        return
    }
    lassign $target relation limit
    if {[expr "$value $relation $limit"]} {
        set status met
    } else {
        set status missed
        lappend ::failures $name
    }
    puts [format "figure %s %s %s %s %s %s%s" $::mode $::corner $name $value $status $relation $limit]
}

# Check the inputs
set tile_spef $::env(TILE_SPEF)
set top_spef $::env(TOP_SPEF)
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : {}}]
foreach file [concat $::env(LIBS) $::env(NETLISTS) $top_spef $tile_spef $::env(SDC) $extra_sdc] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
file mkdir $reports

# Read the corner's cells
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Require picoseconds, the unit of the constraints and the targets
# The first library read sets the units.
with_output_to_variable units {report_units}
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
    stop "the time unit is not 1ps: [string trim [lindex [regexp -inline -line {^\s*time.*$} $units] 0]]"
}

# Read both netlists
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(TOP)]} {
    stop "link of $::env(TOP) left cells without a model"
}
puts "flat: [llength [get_cells -hierarchical *]] instances"

# Read the extraction of the top and of each tile
read_spef $top_spef
foreach tile $::env(TILES) {
    if {[llength [get_cells -quiet $tile]] != 1} {
        stop "no tile instance $tile"
    }
    read_spef -path $tile $tile_spef
}
puts "flat: top and [llength $::env(TILES)] tiles read"

# Count the warnings on the parasitics
# Most come only once delays are first calculated, such as a load left
# unjoined to its driver across a tile's boundary, so one path is timed here,
# before the constraints.
with_output_to_variable text {
    report_checks -unconstrained -group_path_count 1 -format end
}
set spef_warnings [regexp -all -line -inline {^\[WARNING.*$} $text]
foreach warning $spef_warnings {
    puts $warning
}
figure spef_warnings [llength $spef_warnings] {== 0}

# Check that every driver with a load has its parasitics
# Drivers whose net has no load (unused adder outputs, buffers left without a
# load) are listed as unannotated too, but time nothing, so they are counted
# apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set kind {}
set counts [dict create unannotated {} partial {}]
set dangling 0
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set kind unannotated
        dict set counts $kind $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set kind partial
        dict set counts $kind $count
    } elseif {$line eq {}} {
        continue
    } elseif {$kind eq {}} {
        stop "unparsed annotation line: $line"
    } else {
        set pin [get_pins -quiet $line]
        if {![llength $pin]} {
            stop "annotation lists $line, which is no pin"
        }
        set loads 0
        foreach net [get_nets -quiet -of_objects $pin] {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$loads} {
            lappend unannotated($kind) $line
        } else {
            incr dangling
        }
    }
}
dict for {kind count} $counts {
    if {$count eq {}} {
        stop "report_parasitic_annotation gave no count of $kind drivers"
    }
}
foreach kind {unannotated partial} {
    set loaded [expr {[info exists unannotated($kind)] ? [llength $unannotated($kind)] : 0}]
    figure spef_${kind} $loaded {== 0}
    if {$loaded} {
        puts "flat: $kind drivers such as [lrange $unannotated($kind) 0 4]"
    }
}
puts "flat: $dangling drivers without a load have no parasitics"

# Read the mode's constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach file $extra_sdc {
    puts "flat: adding $file"
    read_sdc $file
}
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
    stop "the constraints define no clock"
}

# Bound the crossings of each tile
# The tile's functional constraints bound every path between clk and ring_clk
# to one core period without clock latency and take off its hold check. The
# top's constraints name only the top's own crossings, so the tiles' bounds
# are set here on every such path that starts or ends in a tile. In shift
# mode both trees of a tile take the same phase and nothing is added.
if {$mode eq "func"} {
    set core_period [get_property [get_clocks clk] period]
    foreach {launch capture} {clk ring_clk ring_clk clk} {
        set starts {}
        set ends {}
        foreach tile $::env(TILES) {
            lappend starts {*}[get_cells -quiet -filter "full_name =~ $tile/*" [all_registers -clock $launch]]
            lappend ends {*}[get_cells -quiet -filter "full_name =~ $tile/*" [all_registers -clock $capture]]
        }
        if {![llength $starts] || ![llength $ends]} {
            stop "no register clock pin of $launch or $capture in the tiles"
        }
        set_max_delay $core_period -ignore_clock_latency -from $starts -to [get_clocks $capture]
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to $ends
        set_false_path -hold -from $starts -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to $ends
        puts "flat: $launch to $capture bounded to [format %.2f $core_period] ps from [llength $starts] and into [llength $ends] tile registers"
    }

    # Restate the far links' two-cycle release through the tile pins
    # The top's constraints give the core reset release two periods to reach
    # load_valid, load_start and bitmap_credit of tiles 2 to 5, with those
    # tile pins as endpoints. In the flat netlist they end no path (STA-3440),
    # so the same exception is set through the pins that they name.
    if {[info exists ::far_link_inputs] && [info exists ::core_reset_release]} {
        set_multicycle_path 2 -setup -from $::core_reset_release -through $::far_link_inputs
        set_multicycle_path 1 -hold -from $::core_reset_release -through $::far_link_inputs
        puts "flat: core reset release ([llength $::core_reset_release] cells) takes two periods\
            through [llength $::far_link_inputs] far link pins"
    }
}

# Report slack and failing endpoints
# A side without a timed path has no slack, which must not pass as met.
proc slack_figure {command} {
    with_output_to_variable text {eval $command}
    set value [lindex $text end]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        stop "no slack from '$command': [string trim $text]"
    }
    format %.1f $value
}

foreach {check side} {setup max hold min} {
    set wns [slack_figure "report_worst_slack -$side -digits 3"]
    set tns [slack_figure "report_tns -$side -digits 3"]
    set failing [sta::endpoint_violation_count $side]
    if {![string is integer -strict $failing]} {
        stop "no count of failing $check endpoints"
    }
    set target {}
    if {$check eq "setup" && $corner eq "slow" || $check eq "hold" && $corner in {slow fast}} {
        set target {>= 0}
    }
    figure ${check}_wns $wns $target
    figure ${check}_tns $tns
    figure ${check}_failing $failing
}

# Write the worst paths
# Each report must hold paths with slack, or the session fails.
foreach {check side} {setup max hold min} {
    set file [file join $reports ${mode}_${corner}_$check.rpt]
    report_checks -path_delay $side -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1 > $file
    report_checks -path_delay $side -group_path_count 50 -sort_by_slack -format end -digits 1 >> $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set slacks [regexp -all -line {^\s*-?[0-9.]+\s+slack \((VIOLATED|MET)\)} $text]
    if {!$slacks} {
        stop "$file holds no path with slack"
    }
    puts "flat: worst $check paths in $file"
}

# Registers left out of the clock figures
# The test clock unit's Johnson counter is clocked from clk ahead of the
# group muxes. Outside shift mode it is held at zero, and its outputs reach
# only the muxes' test inputs and scan_clk_out, both blocked by test_mode, so
# in functional mode it has no path of its own and is left out. The session
# checks that no timed path starts or ends at it.
set excluded {u_test_clock.johnson*}

if {$mode eq "func"} {
    foreach pattern $excluded {
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} {
            stop "no register matches the exclusion $pattern"
        }
        foreach direction {-from -to} {
            with_output_to_variable text {
                report_checks $direction $cells -path_delay min_max -format end -digits 1
            }
            if {[regexp {\((VIOLATED|MET)\)} $text]} {
                stop "$pattern is left out of the clock figures, yet has timed paths"
            }
        }
    }
}

# Take each clock's rising edge from its waveform
with_output_to_variable text {report_clock_properties}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![regexp -line "^$name\\s+\\S+\\s+(\\S+)\\s" $text -> rise] || ![string is double -strict $rise]} {
        stop "no waveform of clock $name"
    }
    set rise_edge($name) $rise
}

# Collect the register clock pins of each clock
# A master clock is measured only at pins that none of its generated clocks
# reaches, such as the test clock beside the shift phases.
set measured {}
set generated_pins {}
foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -clock_pins]
    if {[get_property $clock is_generated]} {
        foreach pin $pins {
            dict set generated_pins [get_full_name $pin] 1
        }
    }
    lappend measured $clock $pins
}

# Measure each clock at its register clock pins
# A pin's insertion delay is taken midway between its early and late arrival,
# as the stage figures take it, less the clock's rising edge. Macros are
# counted apart and clock gates are left out.
proc left_out {name} {
    foreach pattern $::excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

set core_clock_found 0
foreach {clock clock_pins} $measured {
    set name [get_name $clock]
    set generated [get_property $clock is_generated]
    set registers {}
    set macros {}
    set left_out 0
    set pins {}
    foreach pin $clock_pins {
        set pin_name [get_full_name $pin]
        if {!$generated && [dict exists $generated_pins $pin_name]} {
            continue
        }
        set instance [get_cells -of_objects $pin]
        if {[left_out [get_full_name $instance]]} {
            incr left_out
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
            stop "$name has no arrival at $pin_name"
        }
        set insertion [expr {($late + $early) / 2 - $rise_edge($name)}]
        set cell [get_lib_cells -of_objects $instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            lappend macros $insertion
        } elseif {![get_property $cell is_clock_gate]} {
            lappend registers $insertion
            lappend pins [list $insertion $pin_name]
        }
    }
    if {$name eq "clk"} {
        set core_clock_found [llength $registers]
    }
    if {![llength $registers]} {
        puts "flat: $name is measured at no register"
        continue
    }

    lassign [stats $registers] low mean high
    set skew [expr {$high - $low}]
    set target_insertion {}
    set target_skew {}
    if {$name eq "clk" && $mode eq "func"} {
        set target_insertion {<= 650}
        set target_skew {<= 120}
    }
    figure ${name}_registers [llength $registers]
    figure ${name}_left_out $left_out
    figure ${name}_insertion_min [format %.1f $low]
    figure ${name}_insertion_mean [format %.1f $mean]
    figure ${name}_insertion_max [format %.1f $high] $target_insertion
    figure ${name}_skew [format %.1f $skew] $target_skew
    if {[llength $macros]} {
        lassign [stats $macros] macro_low macro_mean macro_high
        figure ${name}_macro_min [format %.1f $macro_low]
        figure ${name}_macro_max [format %.1f $macro_high]
    }

    set sorted [lsort -real -index 0 $pins]
    foreach entry [lrange $sorted 0 2] {
        puts [format "flat: earliest %s %.1f at %s" $name {*}$entry]
    }
    foreach entry [lrange [lreverse $sorted] 0 2] {
        puts [format "flat: latest %s %.1f at %s" $name {*}$entry]
    }
}

# Require the core clock in functional mode
if {$mode eq "func" && !$core_clock_found} {
    stop "no register clock pin of clk"
}

# Give the verdict
if {[llength $failures]} {
    puts "FAIL flat $mode $corner: [join $failures {, }]"
    exit 1
}
puts "PASS flat $mode $corner"
