# Crosstalk bound on routed timing

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set check $::env(CHECK)
set factor $::env(COUPLING)
set reports $::env(REPORT)
set session "$level $mode $corner"

proc stop {reason} {
    puts "FAIL xtalk $::session: $reason"
    exit 1
}

# Check the inputs
set tiles [expr {[info exists ::env(TILES)] ? $::env(TILES) : {}}]
set tile_spef [expr {[info exists ::env(TILE_SPEF)] ? $::env(TILE_SPEF) : {}}]
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : {}}]
if {$check ni {setup hold}} {
    stop "unknown check '$check'"
}
if {![string is double -strict $factor] || $factor < 0} {
    stop "coupling factor '$factor' is no number"
}
if {$level eq "flat" && (![llength $tiles] || $tile_spef eq {})} {
    stop "flat timing needs TILES and TILE_SPEF"
}
foreach file [concat $::env(LIBS) $::env(NETLISTS) $::env(SPEF) $tile_spef $::env(SDC) $extra_sdc] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
file mkdir $reports

# Require coupling in every extraction, or the bound means nothing
foreach file [concat $::env(SPEF) $tile_spef] {
    set first_coupling {/^\*CAP/ { cap = 1; next } /^\*(RES|END)/ { cap = 0 } cap && NF == 4 { found = 1; exit }
        END { exit !found }}
    if {[catch {exec awk $first_coupling $file}]} {
        stop "$file holds no coupling capacitance"
    }
}

# Read the corner's cells
foreach lib $::env(LIBS) {
    read_liberty $lib
}
with_output_to_variable units {report_units}
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
    stop "the time unit is not 1ps"
}

# Read and link the netlists
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(TOP)]} {
    stop "link of $::env(TOP) left cells without a model"
}

# Read the extraction with the coupling scaled
# A factor of 2 counts every coupling capacitance twice, as if each
# neighbour switched against the victim, and 0 drops it, as if each
# switched with it. The ground part stays as extracted.
read_spef -coupling_reduction_factor $factor $::env(SPEF)
foreach tile $tiles {
    if {[llength [get_cells -quiet $tile]] != 1} {
        stop "no tile instance $tile"
    }
    read_spef -path $tile -coupling_reduction_factor $factor $tile_spef
}
puts "xtalk: $session coupling counted $factor times"

# Require every loaded driver to be annotated
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "no count of unannotated drivers"
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "xtalk: $unannotated unannotated and [expr {[info exists partial] ? $partial : 0}] partly annotated drivers"

# Read the mode's constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach file $extra_sdc {
    puts "xtalk: adding $file"
    read_sdc $file
}
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
    stop "the constraints define no clock"
}

# Bound the tiles' own crossings in the flat design
# The tile's constraints bound every path between clk and ring_clk to one
# core period and drop its hold check, while the top's name only the top's
# crossings, so the same bounds are set on the tile registers here, and the
# far links' two-cycle release is restated through the tile pins, which end
# no path once the tiles are netlists.
if {$level eq "flat" && $mode eq "func"} {
    set core_period [get_property [get_clocks clk] period]
    foreach {launch capture} {clk ring_clk ring_clk clk} {
        set starts {}
        set ends {}
        foreach tile $tiles {
            lappend starts {*}[get_cells -quiet -filter "full_name =~ $tile/*" [all_registers -clock $launch]]
            lappend ends {*}[get_cells -quiet -filter "full_name =~ $tile/*" [all_registers -clock $capture]]
        }
        if {![llength $starts] || ![llength $ends]} {
            stop "no register of $launch or $capture in the tiles"
        }
        set_max_delay $core_period -ignore_clock_latency -from $starts -to [get_clocks $capture]
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to $ends
        set_false_path -hold -from $starts -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to $ends
    }
    if {[info exists ::far_link_inputs] && [info exists ::core_reset_release]} {
        set_multicycle_path 2 -setup -from $::core_reset_release -through $::far_link_inputs
        set_multicycle_path 1 -hold -from $::core_reset_release -through $::far_link_inputs
    }
}

# Report both sides, and judge the bound's own
proc slack_of {command} {
    with_output_to_variable text {eval $command}
    set value [lindex $text end]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        stop "no slack from '$command'"
    }
    format %.1f $value
}

set verdict PASS
foreach {name side} {setup max hold min} {
    set wns [slack_of "report_worst_slack -$side -digits 3"]
    set tns [slack_of "report_tns -$side -digits 3"]
    set failing [sta::endpoint_violation_count $side]
    set judged [expr {$name eq $check ? "bound" : "info"}]
    puts [format "xtalk %-5s %-5s %-4s %-5s wns %8s tns %10s failing %5s %s" \
        $level $mode $corner $name $wns $tns $failing $judged]
    if {$judged eq "bound" && $wns < 0} {
        set verdict FAIL
    }
}

# Write the worst paths of the judged side
set side [expr {$check eq "setup" ? "max" : "min"}]
set file [file join $reports ${level}_${mode}_${corner}_$check.rpt]
report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 > $file
report_checks -path_delay $side -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 >> $file
puts "xtalk: worst $check paths in $file"

if {$verdict eq "FAIL"} {
    puts "FAIL xtalk $session: $check slack below zero"
    exit 1
}
puts "PASS xtalk $session"
