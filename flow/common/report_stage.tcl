# Figures of a saved stage, one mode at one corner

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Take parasitics from the routed wires, the global routes or placement
switch $::env(PARASITICS) {
    extract {
        # Time the extraction as read back from SPEF, as sign-off does
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        set spef [file join [file dirname $::env(DB)] figures_$::env(MODE)_$::env(CORNER).spef]
        write_spef $spef
        read_spef $spef
        file delete $spef
    }
    global {
        estimate_parasitics -global_routing
    }
    default {
        estimate_parasitics -placement
    }
}

# Read the mode's constraints as after the tree, once the parasitics are
# in, so that port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set mode $::env(MODE)
set corner $::env(CORNER)
set block [ord::get_db_block]

# Report slack
proc figure {command} {
    with_output_to_variable text {eval $command}
    lindex $text end
}

foreach {check side} {setup max hold min} {
    puts [format "%-6s %-5s %-7s wns %8.1f tns %10.1f" $check $mode $corner \
        [figure "report_worst_slack -$side"] [figure "report_tns -$side"]]
}

# Measure each clock at its register clock pins
# A pin's latency is taken midway between its early and late arrival, as
# sign-off takes it. Macros and clock gates are counted apart.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend blocks [$master getName]
        }
    }
}

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    set slews {}
    set latest {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set slew [get_property $pin slew_max]
        lappend slews [list $slew [get_full_name $pin]]
        if {$master in $blocks} {
            lappend macros [expr {($late + $early) / 2}]
        } elseif {![string match ICG* $master]} {
            lappend registers [expr {($late + $early) / 2}]
            lappend latest [list [expr {($late + $early) / 2}] [get_full_name $pin]]
        }
    }
    if {![llength $registers]} {
        continue
    }
    lassign [stats $registers] low mean high
    puts [format "clock  %-5s %-7s %-9s registers %d latency %.1f mean %.1f max %.1f skew %.1f" \
        $mode $corner $name [llength $registers] $low $mean $high [expr {$high - $low}]]
    if {[llength $macros]} {
        lassign [stats $macros] macro_low macro_mean macro_high
        puts [format "macros %-5s %-7s %-9s %d latency %.1f to %.1f, %.1f from the registers' mean" \
            $mode $corner $name [llength $macros] $macro_low $macro_high [expr {$macro_mean - $mean}]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $latest] 0 2] {
        puts [format "latest %-5s %-7s %-9s %.1f at %s" $mode $corner $name {*}$entry]
    }
    lassign [lindex [lsort -real -index 0 $slews] end] slew pin
    puts [format "slew   %-5s %-7s %-9s max %.1f at %s" $mode $corner $name $slew $pin]
}

# Count cells, flavours and hold buffers
# Macros, taps and fill are left out of the cell area. Hold buffers are the
# cells that hold repair names holdN and the delay cells that the top's ECO
# names eco_hold_N.
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set flavours [dict create SL 0 L 0 R 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr flavours $flavour
    }
    if {[regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    }
}
puts [format "cells  %d area %.1f um2, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $cells $area \
    {*}[lmap flavour {SL L R} {expr {100.0 * [dict get $flavours $flavour] / $cells}}]]
puts [format "holdbuf %d buffers, %.1f um2, %.2f%% of cell area" $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $area}]]

# List the worst paths of each kind
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
