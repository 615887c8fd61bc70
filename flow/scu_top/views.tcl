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

# Raise each input's hold arcs by what its lumped wire adds to the driver
# The model puts an input's whole wire on its pin. The constraints' driving
# cell is slower there than on the routed wire, whose resistance hides the
# far part, and on the 120 um ingress wires this made hold up to 17 ps
# optimistic at SS. Setup keeps the lumped delay, which is the later one.
set lib $views/scu_top_$corner.lib
file copy -force $lib $::env(WORK)/scu_top_${corner}_lumped.lib
set file [open $lib]
set lines [split [read $file] \n]
close $file

# Find the inputs with hold arcs
set holds {}
set pin ""
foreach line $lines {
    regexp {^    pin\("(.*)"\) \{$} $line -> pin
    if {[string match {*timing_type : hold_*} $line]} {
        dict set holds $pin 1
    }
}
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[dict exists $holds [get_full_name $port]]} {
        lappend inputs $port
    }
}
if {![llength $inputs]} {
    utl::error FLW 971 "The top model has no input with a hold arc"
}

# Time each input's driver, first on its routed wire
set drivers [open $::env(DRIVERS)]
set driving_cells [regexp -all -line {^set_driving_cell } [read $drivers]]
close $drivers
if {!$driving_cells} {
    utl::error FLW 972 "$::env(DRIVERS) names no driving cell"
}
read_sdc $::env(DRIVERS)
proc driver_arrivals {ports} {
    set arrivals {}
    foreach port $ports {
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -${edge}_from $port -path_delay min] 0]
            if {$path eq ""} {
                utl::error FLW 973 "No early path starts at [get_full_name $port] ($edge)"
            }
            set start [lindex [get_property $path points] 0]
            dict set arrivals [get_full_name $port] $edge [get_property $start arrival]
        }
    }
    return $arrivals
}
set routed [driver_arrivals $inputs]

# Lump each input's wire, as the model does, and time the drivers again
set spef $::env(WORK)/inputs_lumped_$corner.spef
set file [open $spef w]
puts $file [join {
    {*SPEF "ieee 1481-1999"} {*DESIGN "scu_top"} {*DATE ""} {*VENDOR ""} {*PROGRAM ""} {*VERSION ""}
    {*DESIGN_FLOW "NAME_SCOPE LOCAL"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []}
    {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY}
} \n]
foreach port $inputs {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    with_output_to_variable report [list report_net -digits 6 [$net getName]]
    if {![regexp {Wire capacitance: ([-0-9.e]+)} $report -> wire]} {
        utl::error FLW 974 "No wire capacitance on the net of $name"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] {\\&} instance
            lappend loads $instance:[[$iterm getMTerm] getName]
        }
    }
    puts $file "\n*D_NET [$net getName] $wire\n*CONN\n*P $name I"
    foreach load $loads {
        puts $file "*I $load I"
    }
    puts $file "*CAP\n1 $name $wire\n*RES"
    set index 0
    foreach load $loads {
        puts $file "[incr index] $name $load 0.001"
    }
    puts $file "*END"
}
close $file
read_spef $spef
set lumped [driver_arrivals $inputs]

# Raise the hold tables
set patched {}
set raised {}
set changed 0
set pin ""
set type ""
set delta 0
foreach line $lines {
    if {[regexp {^    pin\("(.*)"\) \{$} $line -> pin]} {
        set type ""
    }
    regexp {timing_type : ([a-z_]+);} $line -> type
    if {[regexp {^        (rise|fall)_constraint\(} $line -> edge]} {
        set delta [expr {[string match hold_* $type] && [dict exists $routed $pin]
            ? [dict get $lumped $pin $edge] - [dict get $routed $pin $edge] : 0}]
        if {$delta >= 0.01} {
            dict set raised $pin [expr {max($delta, [dict exists $raised $pin] ? [dict get $raised $pin] : 0)}]
        }
    } elseif {[regexp {^        \}} $line]} {
        set delta 0
    } elseif {$delta >= 0.01 && [regexp {^( *values\(|\s*)"([^"]*)"(.*)$} $line -> head values tail]} {
        set values [lmap value [split $values ,] {format %.2f [expr {$value + $delta}]}]
        set line "$head\"[join $values ,]\"$tail"
        incr changed
    }
    lappend patched $line
}
if {[dict size $raised] && !$changed} {
    utl::error FLW 975 "No hold table of $lib could be raised"
}
set file [open $lib w]
puts -nonewline $file [join $patched \n]
close $file

lassign [lsort -real -decreasing -stride 2 -index 1 $raised] widest most
puts [format "Top model of the %s corner: hold of %d inputs raised for their wires, by up to %.1f ps%s" \
    $corner [dict size $raised] [expr {[dict size $raised] ? $most : 0}] \
    [expr {[dict size $raised] ? " ($widest)" : ""}]]
