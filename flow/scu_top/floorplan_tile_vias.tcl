# Vias onto the tiles' supply straps

set block [ord::get_db_block]

# Take the via that the grid puts where its M7 straps cross its M6 straps
# The tiles' M6 straps have the same width as the spine's, so it fits them.
set join ""
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
        set join $via
    }
}
if {$join eq ""} {
    utl::error FLW 933 "The grid has no M6 to M7 via to copy"
}

# Drop a via wherever a top M7 strap crosses a tile's M6 strap of its net
# The grid builder makes none here: it keeps its vias well clear of a
# block's blockages, and the tile's abstract blocks M6 right up to the
# straps' spacing.
set added 0
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach tile [$block getInsts] {
        if {![string match u_tile_* [$tile getName]]} {
            continue
        }
        foreach shape [[$tile findITerm $net] getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "M6"} {
                continue
            }
            set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
            foreach strap $straps {
                lassign $strap swire x1 y1 x2 y2
                if {$x1 >= [$rect xMin] && $x2 <= [$rect xMax] && $y >= $y1 && $y <= $y2} {
                    odb::dbSBox_create $swire $join [expr {($x1 + $x2) / 2}] $y STRIPE
                    incr added
                }
            }
        }
    }
}
puts "Tile supply vias: $added"
