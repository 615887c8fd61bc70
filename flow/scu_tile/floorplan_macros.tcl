# Page buffer macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the macros by master and instance path
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    if {![regexp {u_page_buffer\.g_buffer\\?\[(\d)\\?\]\.g_macro\\?\[(\d)\\?\]\.} [$inst getName] -> buffer index]} {
        utl::error FLW 901 "Macro [$inst getName] is not a page buffer macro"
    }
    dict set macros $buffer $index $inst
}
if {[dict size $macros] != 2 || [dict size [dict get $macros 0]] != 4 || [dict size [dict get $macros 1]] != 4} {
    utl::error FLW 902 "Expected eight page buffer macros, two buffers of four"
}

set master [[dict get $macros 0 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Place the row along the north edge
# Its bottom lies on a row boundary and on the M4 track grid, so that the
# macros' M4 pins sit on tracks; the sliver above it gets no rows.
set grid 2.16
set row_bottom [expr {floor(($core_top - $macro_height) / $grid) * $grid}]

# Place four facing pairs, one for each byte group j
# Macro j of buffer 0 is mirrored so that its pins face east, and macro j of
# buffer 1 faces west. The pairs stand back to back, so the width that the
# macros leave goes to the channels between each pair's pins, which hold
# the buffer select and the read register bits of that byte group.
# Neighbouring pairs keep the M4 spacing of a wide shape apart, since each
# macro blocks M4 over its whole area and has its supply pins at its edge.
set site 0.054
set clearance 0.072
set pair_pitch [expr {$core_width / 4.0}]
for {set j 0} {$j < 4} {incr j} {
    set pair_left [expr {$core_left + $j * $pair_pitch + ($j > 0 ? $clearance / 2 : 0)}]
    set pair_right [expr {$core_left + ($j + 1) * $pair_pitch - ($j < 3 ? $clearance / 2 : 0)}]
    set west_x [expr {$core_left + ceil(($pair_left - $core_left) / $site - 1e-6) * $site}]
    set east_x [expr {$core_left + floor(($pair_right - $macro_width - $core_left) / $site + 1e-6) * $site}]
    place_macro -macro_name [[dict get $macros 0 $j] getName] -location [list $west_x $row_bottom] -orientation MY
    place_macro -macro_name [[dict get $macros 1 $j] getName] -location [list $east_x $row_bottom] -orientation R0
}

# Fix them for the rest of the flow
foreach buffer {0 1} {
    foreach j {0 1 2 3} {
        [dict get $macros $buffer $j] setPlacementStatus FIRM
    }
}
