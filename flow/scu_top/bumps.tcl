# Bump feed points

source [file join [file dirname [info script]] bump_array.tcl]

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(TOP_BUMP_PITCH)
set half [expr {$::env(TOP_BUMP_SIZE) / 2.0}]

# Collect each net's M9 straps
proc straps {block net layer} {
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}
set supply [dict create VDD [straps $block VDD M9] VSS [straps $block VSS M9]]

# Feed each bump at points 4 um apart along every strap of its own net that
# lies wholly under the bump, as the pad touches them
set sources [dict create VDD {} VSS {}]
set bumps [bump_array [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $pitch]
foreach bump $bumps {
    lassign $bump x y net
    set fed 0
    foreach box [dict get $supply $net] {
        set left [expr {[$box xMin] / double($dbu)}]
        set right [expr {[$box xMax] / double($dbu)}]
        if {$left < $x - $half || $right > $x + $half} {
            continue
        }
        foreach step {-6 -2 2 6} {
            dict lappend sources $net [list M9 [expr {($left + $right) / 2.0}] [expr {$y + $step}]]
        }
        incr fed
    }
    if {!$fed} {
        utl::error FLW 940 [format "The %s bump at (%.3f, %.3f) lands on no M9 strap of its net" $net $x $y]
    }
}

# Write the feed points for sign-off's power analysis
set file [open $::env(SOURCES) w]
puts $file "# Bump feed points of scu_top, from the floorplan by flow/scu_top/bumps.tcl"
puts $file [format "# %d bumps of %.0f um on a %.0f um pitch, alternating VDD and VSS" [llength $bumps] $::env(TOP_BUMP_SIZE) $pitch]
puts $file "\[power.sources\]"
foreach net {VDD VSS} {
    puts $file "$net = \["
    foreach point [dict get $sources $net] {
        lassign $point layer x y
        puts $file [format "    \[\"%s\", %.3f, %.3f\]," $layer $x $y]
    }
    puts $file "\]"
}
close $file

# Write the same points for the layout tool's own drop analysis, a file for each net
file mkdir $::env(VSRC_DIR)
foreach net {VDD VSS} volts [list $::env(SUPPLY_VOLTS) 0] {
    set file [open $::env(VSRC_DIR)/$net.vsrc w]
    foreach point [dict get $sources $net] {
        lassign $point layer x y
        puts $file [format "%.3f, %.3f, 1.0, %s" $x $y $volts]
    }
    close $file
}
puts [format "Bumps: %d, with %d VDD and %d VSS feed points" [llength $bumps] \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
