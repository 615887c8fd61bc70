# Spread of the clock tree's large buffers
#
# A cell reaches the grid through the M1 and M2 rails of its row, which join
# the M5 straps by one-cut via stacks every strap pitch. A row that ends at a
# macro's halo is fed from one side only. The tree's large buffers switch on
# every cycle, and where the tree builder leaves several of them in adjacent
# rows at such an end, they share one or two stacks.
#
# spread_tree_buffers moves each buffer of at least min_drive that drives a
# clock net, the largest first, to the nearest site (in its own row first,
# then the rows next to it) that lies at least clearance um from either end of
# its row, and at least clearance um along the row from every buffer already
# kept, within two rows above or below. A buffer with no such site within
# about 11 um stays where it is, and is named. detailed_placement legalizes
# the rest afterwards.

proc tree_buffer_drive {inst} {
    if {![regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> drive]} {
        return 0
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        return 0
    }
    return $drive
}

proc spread_tree_buffers {clearance min_drive} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clear [expr {round($clearance * $dbu)}]
    set step [expr {round(0.27 * $dbu)}]

    # Row segments by their lower edge
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
        set row_height [expr {[$box yMax] - [$box yMin]}]
    }

    set buffers {}
    foreach inst [$block getInsts] {
        set drive [tree_buffer_drive $inst]
        if {$drive >= $min_drive} {
            lappend buffers [list $drive $inst]
        }
    }

    set kept {}
    set moved 0
    set stayed {}
    foreach entry [lsort -decreasing -integer -index 0 $buffers] {
        set inst [lindex $entry 1]
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] x y
        set site ""
        foreach rows {0 1 -1 2 -2 3 -3 4 -4} {
            set yy [expr {$y + $rows * $row_height}]
            if {![dict exists $segments $yy]} {
                continue
            }
            for {set k 0} {$k <= 40 && $site eq ""} {incr k} {
                foreach sign {1 -1} {
                    set xx [expr {$x + $sign * $k * $step}]
                    set inside 0
                    foreach segment [dict get $segments $yy] {
                        lassign $segment start end
                        if {$xx >= $start + $clear && $xx + $width <= $end - $clear} {
                            set inside 1
                        }
                    }
                    if {!$inside} {
                        continue
                    }
                    set free 1
                    foreach other $kept {
                        lassign $other ox oy owidth
                        if {abs($oy - $yy) <= 2 * $row_height
                            && $xx < $ox + $owidth + $clear && $ox < $xx + $width + $clear} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set site [list $xx $yy]
                        break
                    }
                }
            }
            if {$site ne ""} {
                break
            }
        }
        if {$site eq ""} {
            lappend stayed [$inst getName]
            lappend kept [list $x $y $width]
            continue
        }
        lassign $site xx yy
        if {$xx != $x || $yy != $y} {
            $inst setLocation $xx $yy
            incr moved
        }
        lappend kept [list $xx $yy $width]
    }
    puts [format "Clock tree: %d buffers of drive %d or more, %d moved to spread them, %d left in place%s" \
        [llength $buffers] $min_drive $moved [llength $stayed] \
        [expr {[llength $stayed] ? " ([join $stayed {, }])" : ""}]]
}
