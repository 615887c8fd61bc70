# Top outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the tile's abstract through its instances
set tile_master ""
foreach inst [$block getInsts] {
    if {[string match u_tile_* [$inst getName]]} {
        set tile_master [$inst getMaster]
    }
}
if {$tile_master eq ""} {
    utl::error FLW 930 "No tile instance u_tile_* found"
}
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# Lay out the columns west to east
# The strip ends on a multiple of 0.432 um, the common step of the sites and
# the M5 tracks, as do the tile width and the channels, so every tile's M5
# pins fall on the top's M5 tracks.
set step 0.432
set margin $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL_WIDTH)
set first_column [expr {ceil(($margin + $::env(TOP_STRIP_WIDTH)) / $step - 1e-6) * $step}]
set width [expr {$first_column + 4 * $tile_width + 3 * $channel + $margin}]

# Stack the rows south to north: south tiles, spine, north tiles
# The tile height and the spine are whole pairs of rows, so the spine's rows
# start and end on the tiles' edges.
set spine $::env(TOP_SPINE_HEIGHT)
set height [expr {2 * $margin + 2 * $tile_height + $spine}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Top die %.3f x %.3f um (%.2f:1) around tiles of %.3f x %.3f um" \
    $width $height [expr {$width / $height}] $tile_width $tile_height]
