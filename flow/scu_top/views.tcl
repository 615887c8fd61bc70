# Top views for the chip

set views $::env(VIEWS)
set corner $::env(CORNER)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    # Give each rail pins on its M9 straps, where the chip's bumps land
    # The top's grid has no supply pins of its own, so without these the
    # abstract would name no supply at all. They live in this session only.
    set straps 0
    foreach net {VDD VSS} {
        set supply [$block findNet $net]
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $supply $net]
        }
        $bterm setSigType [$supply getSigType]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    incr straps
                }
            }
        }
        $bpin setPlacementStatus FIRM
    }
    if {!$straps} {
        utl::error FLW 970 "The top has no M9 supply straps"
    }
    write_abstract_lef -bloat_occupied_layers $views/scu_top.lef
    puts "Top abstract: $straps M9 straps as supply pins"
}

# Time the finished top at this corner alone
# The constraints leave out the driving cells, since the chip's own cells
# drive the ports and would otherwise count twice.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the model
write_timing_model -cell_name scu_top -library_name scu_top_$corner $views/scu_top_$corner.lib
puts "Top model of the $corner corner in $views"
