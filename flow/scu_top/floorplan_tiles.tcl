# Tiles and spine stops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the tiles by instance name
set tiles {}
for {set t 0} {$t < 8} {incr t} {
    set inst [$block findInst u_tile_$t]
    if {$inst eq "NULL"} {
        utl::error FLW 932 "Tile instance u_tile_$t is missing"
    }
    lappend tiles $inst
}
set master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(TOP_CHANNEL_WIDTH)

# Place the columns from the east edge of the core, which the outline
# derived from the strip, the tiles and the channels
# Column g holds tile g in the north row, unmirrored with its spine edge
# south, and tile 7 - g in the south row, mirrored about the x axis so that
# its spine edge faces north and its pins keep their x order.
set first_column [expr {$core_right - 4 * $tile_width - 3 * $channel}]
set north_row [expr {$core_top - $tile_height}]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$first_column + $column * ($tile_width + $channel)}]
    place_macro -macro_name u_tile_$column -location [list $x $north_row] -orientation R0
    place_macro -macro_name u_tile_[expr {7 - $column}] -location [list $x $core_bottom] -orientation MX
}
foreach inst $tiles {
    $inst setPlacementStatus FIRM
}

# Bound the spine between the rows
set spine_bottom [expr {$core_bottom + $tile_height}]
set spine_top $north_row

# Follow the logic that the given cells drive, up to the next register
# Synthesis keeps the registers' names but not those of the gates, so the
# gates follow the registers that feed them. Nets of wide fanout, such as
# the synchronized resets, are not followed, or every gate behind a reset
# would join the unit that holds its synchronizer.
proc driven_logic {cells taken} {
    set queue $cells
    set found {}
    for {set i 0} {$i < [llength $queue]} {incr i} {
        foreach iterm [[lindex $queue $i] getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 64} {
                continue
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {[dict exists $taken $cell] || [$cell isBlock] || [$cell findITerm CLK] ne "NULL"} {
                    continue
                }
                dict set taken $cell 1
                lappend queue $cell
                lappend found $cell
            }
        }
    }
    return $found
}

proc cells_named {block patterns} {
    set cells {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# Leave stop A to the placer at the spine's west end
# The distributor, the merge, ring node 0, the descriptor FIFO and the reset
# synchronizers go there unaided, between the ports and the near tiles. They
# get no region, because the placer keeps every cell that is not a member out
# of a region's boxes, and the port and repair buffers of stop A's nets would
# then be pushed away from the logic that they serve. Its gates are still
# traced, so that stop B takes none of them.
set stop_a [cells_named $block {u_distributor.* u_merge.* u_ring.* u_desc_fifo.* u_core_reset.* u_ring_reset.*}]
set taken [dict create]
foreach cell $stop_a {
    dict set taken $cell 1
}
foreach cell [driven_logic $stop_a $taken] {
    dict set taken $cell 1
}

# Keep stop B between columns 1 and 2, at the spine's midpoint
# The test clock unit holds the group clock muxes, the roots of the clock
# legs, which start at the same midpoint, so it joins stop B. The region is
# long enough that the buses which turn there, 512 bits towards the far
# tiles and their bitmaps back, spread along the spine.
set middle [expr {$first_column + 2 * $tile_width + 1.5 * $channel}]
set half [expr {$::env(TOP_STOP_B_LENGTH) / 2.0}]
set x1 [expr {$middle - $half}]
set x2 [expr {$middle + $half}]
set region [odb::dbRegion_create $block stop_b]
odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($spine_bottom * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($spine_top * $dbu)}]
$region setRegionType INCLUSIVE
set stop_b [odb::dbGroup_create $region stop_b]
set named [cells_named $block {u_stop_b.* u_test_clock.*}]
set gates [driven_logic $named $taken]
foreach cell [concat $named $gates] {
    $stop_b addInst $cell
}
puts [format "Stop A: %d cells by name, %d gates traced, left to the placer" [llength $stop_a] \
    [expr {[dict size $taken] - [llength $stop_a]}]]
puts [format "Stop B: %d cells by name and %d gates in (%.1f %.1f) to (%.1f %.1f) um" \
    [llength $named] [llength $gates] $x1 $spine_bottom $x2 $spine_top]
