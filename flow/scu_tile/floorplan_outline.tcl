# Tile outline

# Bar the cells that the flow leaves out, before the floorplan's own repair
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Sum the cell and macro area, with every plain flop at the size of its
# scan twin, since the scan swap comes after the outline is set
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        set master [$db findMaster SDFHx${size}_$suffix]
        incr flops
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
        set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master $dbu]}]
    }
}

# Size the core for the target utilization, taps included
# Below the macros each row has a tap every 50 um and an endcap at each end.
# Beside the macros the rows are cut into four channels, whose endcaps are
# their taps.
set row_height 0.27
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)] $dbu]
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set aspect $::env(TILE_ASPECT)
set tap_cells 0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $tap_cells * $tap_area) / $utilization}]
    set height [expr {sqrt($core_area / $aspect)}]
    set width [expr {$core_area / $height}]
    set macro_rows [expr {$macro_height / $row_height}]
    set band_rows [expr {$height / $row_height - $macro_rows}]
    set tap_cells [expr {$band_rows * ($width / 50.0 + 2) + $macro_rows * 8}]
}

# Snap the width to the sites and the M5 pitch, and the height to an even
# number of rows, so that both rails match when the top mirrors the tile
set width_step 0.432
set height_step [expr {2 * $row_height}]
set width [expr {round($width / $width_step) * $width_step}]
set height [expr {round($height / $height_step) * $height_step}]

# Keep the outline that the chip gives the tile
# Both grades keep the outline that the 1.5 GHz grade's synthesis gave at
# 62%, since the top and the chip are laid out around it.
set sized_width $width
set sized_height $height
lassign $::env(TILE_CORE_SIZE) width height

# Set the die and core
# Two rows of margin along the south edge keep the M5 straps clear of the
# pins there. The other edges meet the core, since no ring is built.
set margin [expr {2 * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width [expr {$height + $margin}]]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $margin $width [expr {$height + $margin}]]

puts [format "Tile core %.3f x %.3f um, against %.3f x %.3f um from %.0f um2 of cells (%d flops at scan size), %.0f um2 of macros and about %.0f taps at %s%%" \
    $width $height $sized_width $sized_height $cell_area $flops $macro_area $tap_cells $::env(TILE_UTILIZATION)]
