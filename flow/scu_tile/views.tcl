# Tile views for the top

set views $::env(VIEWS)
set corner $::env(CORNER)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# Write the abstract once, from the slow session
# Every layer that the tile uses is blocked over the die but for the pins.
if {$corner eq "slow"} {
    set lef $views/scu_tile.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Open the M6 blockage over the supply straps
    # The top's M7 straps drop their vias onto the tile's M6 straps, which
    # a blockage over them would refuse. Each strap is left open with the
    # wide-wire spacing on either side; the bands between stay blocked.
    set file [open $lef]
    set text [read $file]
    close $file
    set width [ord::dbu_to_microns [[$block getDieArea] dx]]
    set height [ord::dbu_to_microns [[$block getDieArea] dy]]
    set spacing 0.072
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
                    continue
                }
                lappend straps [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
    set bands {}
    set bottom 0.0
    foreach strap [lsort -unique -real -index 0 $straps] {
        lassign $strap strap_bottom strap_top
        if {$strap_bottom - $spacing > $bottom} {
            lappend bands [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width [expr {$strap_bottom - $spacing}]]
        }
        set bottom [expr {$strap_top + $spacing}]
    }
    if {$bottom < $height} {
        lappend bands [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $height]
    }
    set whole [format "    LAYER M6 ;\n     RECT  0 0 %s %s ;\n" $width $height]
    if {[string first $whole $text] < 0 || ![llength $straps]} {
        utl::error FLW 960 "The abstract has no whole M6 blockage, or the tile no M6 straps"
    }
    set text [string map [list $whole "    LAYER M6 ;\n[join $bands \n]\n"] $text]
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    puts "Tile abstract: M6 open over [llength [lsort -unique -real -index 0 $straps]] supply straps"
}

# Time the routed tile at this corner alone
# The constraints leave out the driving cells, since the top's own cells
# drive the tile's pins and would otherwise count twice.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the model
write_timing_model -cell_name scu_tile -library_name scu_tile_$corner $views/scu_tile_$corner.lib
puts "Tile model of the $corner corner in $views"

# Record the mean clock arrival of the tile's registers
# The model gives each clock pin its latest tree path, but the top balances
# its legs against the registers' mean arrival, which the port budgets and
# the skew count from. Each arrival is taken midway between its early and
# late edge.
foreach clock {clk ring_clk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 961 "No register of $clock has a clock arrival"
    }
    dict set latency $clock [format %.1f [expr {$total / $count}]]
}
set file [open $views/scu_tile_latency_$corner.txt w]
puts $file $latency
close $file
puts "Tile mean register latency at the $corner corner: $latency"
