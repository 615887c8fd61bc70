# Early static drop of the top from its bumps

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Give M8 and M9 the sheet resistance that sign-off takes
# The platform leaves both without one, which stops the analysis.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
estimate_parasitics -placement

# Load the grid with the heaviest functional case
# The top's data inputs toggle in half the cycles, and each tile draws the
# power of its own estimate, SRAMs included.
set_power_activity -input -activity 0.5
set_power_activity -input_ports [get_ports {test_mode scan_en rst_n ring_rst_n}] -activity 0
set file [open $::env(TILE_POWER)]
set tile_mw [string trim [read $file]]
close $file

# Spread each tile's current over the vias that feed its straps
# The analysis hangs a block's whole current on one node of its pins, which
# would pile a tile's 70 mA onto a single via. A small stand-in block sits
# on each via that joins a tile's M6 strap instead, and they share the
# tile's power; the tile itself draws none.
set block [ord::get_db_block]
set lef [file join $::env(VSRC_DIR) tile_feed.lef]
set file [open $lef w]
foreach net {VDD VSS} use {POWER GROUND} {
    puts $file "MACRO tile_feed_$net\n  CLASS BLOCK ;\n  SIZE 0.544 BY 0.288 ;"
    puts $file "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $file "        RECT 0 0 0.544 0.288 ;\n    END\n  END $net\nEND tile_feed_$net"
}
puts $file "END LIBRARY"
close $file
read_lef $lef
set feeds 0
foreach tile [$block getInsts] {
    if {![string match u_tile_* [$tile getName]]} {
        continue
    }
    set outline [$tile getBBox]
    set x1 [$outline xMin]
    set y1 [$outline yMin]
    set x2 [$outline xMax]
    set y2 [$outline yMax]
    foreach net {VDD VSS} {
        set points {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL" ||
                    [[[$box getBlockVia] getBottomLayer] getName] ne "M6"} {
                    continue
                }
                set x [$box xCenter]
                set y [$box yCenter]
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    lappend points [list $x $y]
                }
            }
        }
        set master [[ord::get_db] findMaster tile_feed_$net]
        foreach point $points {
            lassign $point x y
            set feed [odb::dbInst_create $block $master "feed_[incr feeds]"]
            $feed setLocation [expr {$x - 272}] [expr {$y - 144}]
            $feed setPlacementStatus FIRM
            [$feed findITerm $net] connect [$block findNet $net]
            set_pdnsim_inst_power -inst [$feed getName] -power [expr {$tile_mw * 1e-3 / [llength $points]}]
        }
    }
    set_pdnsim_inst_power -inst [$tile getName] -power 0
}

with_output_to_variable report {report_power}
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> top_w
puts [format "Load: %.1f mW in the top's cells and %.1f mW in each of %d tiles, fed at %d vias" \
    [expr {$top_w * 1e3}] $tile_mw [llength [get_cells u_tile_*]] $feeds]

# Solve each rail from its own bumps
set volts $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    with_output_to_variable result {analyze_power_grid -net $net -vsrc $::env(VSRC_DIR)/$net.vsrc \
        -voltage_file $::env(VSRC_DIR)/$net.voltage.csv}
    puts $result
    if {[regexp -line {Worstcase IR drop\s*:\s*(\S+)\s*(\S*)} $result -> drop unit]} {
        puts [format "Drop of %s: %s %s, %.2f%% of %.2f V" $net $drop $unit \
            [expr {100.0 * $drop / ($unit eq "mV" ? 1e3 : 1.0) / $volts}] $volts]
    }
}
