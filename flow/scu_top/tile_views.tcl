# Tile abstract and models for the top

set views $::env(VIEWS)
set corner $::env(CORNER)
file mkdir $views

# Read the tile's latest layout with the libraries of one corner
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(TILE_DB)

# Write the abstract once, with every layer that the tile uses blocked
# over its whole area but for the pins
if {$corner eq "slow"} {
    set lef $views/scu_tile.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Open the M6 blockage over the supply straps
    # The top drops its M7 straps onto them, and its vias may not land in a
    # blockage or beside one closer than the wide-wire spacing. The bands
    # between the straps stay blocked, that far from each strap, as the
    # tile's own M6 wires keep.
    set file [open $lef]
    set text [read $file]
    close $file
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set straps {}
    foreach net {VDD VSS} {
        regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin
        foreach {-> x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $pin] {
            if {$x1 == 0 && $x2 == $width} {
                lappend straps [list $y1 $y2]
            }
        }
    }
    set spacing 0.072
    set bands {}
    set bottom 0
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap y1 y2
        set top [expr {$y1 - $spacing}]
        if {$top > $bottom} {
            lappend bands [format "     RECT  0 %.3f %s %.3f ;" $bottom $width $top]
        }
        set bottom [expr {$y2 + $spacing}]
    }
    lappend bands [format "     RECT  0 %.3f %s %s ;" $bottom $width $height]
    set blocked [format "    LAYER M6 ;\n     RECT  0 0 %s %s ;\n" $width $height]
    if {[string first $blocked $text] < 0 || ![llength $straps]} {
        utl::error FLW 950 "The abstract has no whole M6 blockage or no M6 supply straps to open"
    }
    set text [string map [list $blocked "    LAYER M6 ;\n[join $bands \n]\n"] $text]

    # Keep only the M6 shapes of the supply pins
    # The abstract also lists the tile's M1 and M2 rails as pin shapes, which
    # no metal of the top reaches; a drop analysis would spread the tile's
    # current over them too.
    foreach net {VDD VSS} {
        regexp "\n  PIN $net\n.*?\n  END $net\n" $text pin
        regsub -all {\n      LAYER M[12] ;(\n        RECT [^\n]*)*} $pin {} kept
        set text [string map [list $pin $kept] $text]
    }
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    puts "Tile abstract: M6 open over [llength $straps] supply straps"
}

# Time the tile in functional mode
# The top drives the tile's pins, so the pins take no driving cell of their
# own, which would count twice at the top.
read_sdc $::env(TILE_SDC)
set_drive 0 [all_inputs]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_timing_model -cell_name scu_tile -library_name scu_tile_$corner $views/scu_tile_$corner.lib
puts "Tile model of the $corner corner in $views"

# Estimate the tile's power for the top's drop analysis
# Every data input toggles in half the cycles, as random codes at full rate
# do. The macros' own figures are replaced by the 2.5 mW of an accessed
# SRAM that the specification gives for this analysis.
if {$corner eq "typical"} {
    set_power_activity -input -activity 0.5
    set_power_activity -input_ports [get_ports {test_mode scan_en rst_n ring_rst_n}] -activity 0
    with_output_to_variable report {report_power}
    regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total
    regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro
    set macros [llength [get_cells -filter "ref_name == fakeram_256x128" *]]
    set power [expr {($total - $macro) * 1e3 + 2.5 * $macros}]
    set file [open $views/scu_tile_power.txt w]
    puts $file [format "%.2f" $power]
    close $file
    puts [format "Tile power %.1f mW: %.1f mW of logic and %d SRAMs at 2.5 mW" \
        $power [expr {($total - $macro) * 1e3}] $macros]
}
