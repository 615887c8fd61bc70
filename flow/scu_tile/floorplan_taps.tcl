# Taps and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the top of the macro row
set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}

# Remove the rows that reach above the macro row
# Those rows would run over the macros' whole width, far from any logic.
# A row that ends at the die's north edge would also put half its rail
# outside the die, since the core meets that edge.
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $macro_top} {
        odb::dbRow_destroy $row
    }
}

# Cut the rows around the macros and place taps
# The halo keeps the macro pins free for their hold buffers' wires, and a
# tap every 25 um keeps every cell within the kit's 30 um of one.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
