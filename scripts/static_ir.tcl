# Static drop in functional mode or scan shift

set level $::env(LEVEL)
set out $::env(OUT)
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "shift"}]
set volts $::env(SUPPLY_VOLTS)
set limit $::env(LIMIT_PCT)

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Clear the last run's results
file mkdir $out
foreach name {power_mw.txt power_map.txt sources.toml VDD.vsrc VSS.vsrc VDD.voltage.csv VSS.voltage.csv} {
    file delete $out/$name
}
if {![string is double -strict $limit] || ![string is double -strict $volts]} {
    fail "$level: no drop limit or supply voltage given"
}
if {$mode ni {func shift}} {
    fail "$level: no mode $mode, only func and shift"
}

# Check the inputs
set inputs [list $::env(DB) $::env(SPEF) $::env(SDC) {*}$::env(LIBS)]
foreach name {SOURCES TILE_POWER} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        lappend inputs $::env($name)
    }
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "$level: no file $path"
    }
}

# Load the finished layout in the mode
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Take each metal's resistance from the kit's extraction rules
# The kit's LEF gives no layer or via a resistance. The platform's RC file
# holds placement estimates fitted to routed signal nets, 1.2 to 2.3 times
# the rules on M1 to M3, and leaves M8 and M9 out. The grid is drawn, so the
# wires' own resistance fits it. The vias keep the RC file's figures, the
# only ones in the kit.
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
if {![file readable $rules]} {
    fail "$level: no extraction rules $rules"
}
set file [open $rules]
set metal ""
set widths 0
set metals {}
while {[gets $file line] >= 0} {
    if {[regexp {^Metal (\d+) RESOVER$} $line -> metal]} {
        set widths 0
    } elseif {$metal ne "" && [regexp {^DIST count \d+ width} $line]} {
        set widths 1
    } elseif {$metal ne "" && $widths && [llength $line] == 4 && [string is double -strict [lindex $line 3]]} {
        if {[[[ord::get_db] getTech] findLayer M$metal] ne "NULL"} {
            set_layer_rc -layer M$metal -resistance [lindex $line 3]
            lappend metals M$metal [lindex $line 3]
        }
        set metal ""
    }
}
close $file
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $metals $layer]} {
        fail "$level: no resistance of $layer in $rules"
    }
}
puts "Wires: [join [lmap {layer value} $metals {format "%s %.4g" $layer $value}] {, }] per um, from $rules"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock [get_clocks -quiet $::env(CLOCK)]
if {![llength $clock]} {
    fail "$level: the $mode constraints have no clock $::env(CLOCK)"
}

# Find the scan flops
set masters [dict create]
set scan_outputs {}
set scan_flops 0
foreach cell [all_registers -cells] {
    set name [get_property $cell ref_name]
    if {![dict exists $masters $name]} {
        set master [[ord::get_db] findMaster $name]
        dict set masters $name [expr {$master ne "NULL" && [$master findMTerm SE] ne "NULL"
                                       && [$master findMTerm SI] ne "NULL"}]
    }
    if {[dict get $masters $name]} {
        incr scan_flops
        lappend scan_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
}
if {!$scan_flops} {
    fail "$level: no scan flops found"
}

# Annotate one workload table of the level
# Each register's output, each data input and each output of a macro or
# block gets the toggle rate and time high of its RTL signal, and the logic
# between them gets what propagates. Returns the total power in mW.
proc annotate_workload {level path clock} {
    set file [open $path]
    set table [dict create]
    set table_period ""
    while {[gets $file line] >= 0} {
        if {[regexp {^# period_ns (\S+)} $line -> table_period]} {
            continue
        } elseif {[string match #* $line]} {
            continue
        }
        lassign $line name rate high
        dict set table $name [list $rate $high]
    }
    close $file
    if {![string is double -strict $table_period] || ![dict size $table]} {
        fail "$level: $path is not a workload table"
    }
    set scale [expr {[get_property [get_clocks $clock] period] / (1000.0 * $table_period)}]

    # Take the register names back to their RTL signals
    set registers 0
    set missing {}
    foreach cell [all_registers -cells] {
        set outputs {}
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set port [get_property $pin lib_pin_name]
            if {$port in {Q QN}} {
                lappend outputs $pin $port
            }
        }
        if {![llength $outputs]} {
            continue
        }
        regsub {\$_[A-Z0-9_]+_$} [get_full_name $cell] {} signal
        set signal [string map {. /} $signal]
        if {![dict exists $table $signal]} {
            lappend missing [get_full_name $cell]
            continue
        }
        lassign [dict get $table $signal] rate high
        foreach {pin port} $outputs {
            set_power_activity -pins $pin -activity [expr {$rate * $scale}] \
                -duty [expr {$port eq "QN" ? 1.0 - $high : $high}] -clock $clock
        }
        incr registers
    }
    if {[llength $missing] > 0.01 * ($registers + [llength $missing])} {
        fail "$level: [llength $missing] registers are not in $path, such as [lindex $missing 0]"
    }

    # Data inputs and the outputs of macros and blocks
    set clock_ports {}
    foreach each [all_clocks] {
        foreach source [get_property $each sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set pins 0
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        if {![dict exists $table $name]} {
            fail "$level: input $name is not in $path"
        }
        lassign [dict get $table $name] rate high
        set_power_activity -input_ports $port -activity [expr {$rate * $scale}] -duty $high -clock $clock
        incr pins
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"] {
            set name [string map {. /} [get_full_name $pin]]
            if {![dict exists $table $name]} {
                fail "$level: macro output $name is not in $path"
            }
            lassign [dict get $table $name] rate high
            set_power_activity -pins $pin -activity [expr {$rate * $scale}] -duty $high -clock $clock
            incr pins
        }
    }
    puts [format "Activity: %d registers and %d pins from %s%s" $registers $pins $path \
        [expr {[llength $missing] ? ", [llength $missing] registers not named there" : ""}]]

    with_output_to_variable report {report_power}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total] || ![string is double -strict $total]} {
        fail "$level: no total in the power report"
    }
    return [expr {$total * 1e3}]
}

if {$mode eq "func"} {
    # Set the heaviest functional load
    # The bench's workload test has every tile scanning random codes with no
    # skips while ingress loads a word every cycle. Its busy window gives
    # each level's activity, and a tile takes the heaviest of the eight
    # tiles' tables. The macros' own figures are replaced below by the
    # 2.5 mW of an accessed SRAM.
    if {![info exists ::env(ACTIVITY)] || ![llength $::env(ACTIVITY)]} {
        fail "$level: no workload activity given"
    }
    set heaviest ""
    foreach path $::env(ACTIVITY) {
        if {![file readable $path]} {
            fail "$level: no file $path"
        }
        set total [annotate_workload $level $path $::env(CLOCK)]
        puts [format "Activity: %.2f mW before the SRAMs' figure with %s" $total [file tail $path]]
        if {$heaviest eq "" || $total > [lindex $heaviest 0]} {
            set heaviest [list $total $path]
        }
    }
    if {[llength $::env(ACTIVITY)] > 1} {
        annotate_workload $level [lindex $heaviest 1] $::env(CLOCK)
        puts "Activity: the workload of [file tail [lindex $heaviest 1]], the heaviest of [llength $::env(ACTIVITY)]"
    }
} else {
    # Set the shift activities
    # An alternating pattern in every chain makes each scan flop take the
    # opposite of its own value on every edge of its group's shift clock, so its
    # outputs switch once per shift period and are high half the time. The
    # logic behind them gets the activity that propagates from these pins. Data
    # inputs come from the other level's scan flops and get the same rate, and
    # the test pins and the resets are held still. The groups' stagger moves
    # the edges but not the mean current, which is all that a static drop sees.
    set_power_activity -input -activity 1.0 -duty 0.5 -clock $::env(CLOCK)
    set_power_activity -input_ports [get_ports {test_mode scan_en rst_n ring_rst_n}] -activity 0
    set_power_activity -pins $scan_outputs -activity 1.0 -duty 0.5 -clock $::env(CLOCK)
    puts [format "Activity: %d scan flops switch once per %.1f ns" $scan_flops \
        [expr {[get_property $clock period] / 1000.0}]]
}

# Report power
with_output_to_variable report {report_power}
puts $report
set groups [dict create]
foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
             -> group internal switching leakage total] && [string is double -strict $total]} {
        dict set groups $group [expr {$total * 1e3}]
    }
}
if {![dict exists $groups Total] || [dict get $groups Total] <= 0} {
    fail "$level: no total in the power report"
}
puts [format "Power: %.2f mW in %s (sequential %.2f, combinational %.2f, clock %.2f, macro %.2f)" \
    [dict get $groups Total] $mode {*}[lmap group {Sequential Combinational Clock Macro} {
        expr {[dict exists $groups $group] ? [dict get $groups $group] : 0.0}}]]

# Take each SRAM at 2.5 mW and the whole load 1.25 times in functional mode
# Each instance is given its own power times that factor, and each accessed
# SRAM 2.5 mW times it, so the tiles' feeds below scale with the rest. The
# level's share of the limit, given at the heaviest load, grows with it.
set scale 1.0
set sram_mw 2.5
set srams 0
if {$mode eq "func"} {
    set scale 1.25
    set limit [expr {$scale * $limit}]
}

# Map the level's own power in squares of 5 um
# A parent spreads a block's power over its feeds from this map. A macro's
# power is spread over the squares that it covers, and a cell's falls in
# the square of its centre.
proc add_power {name key mw} {
    upvar $name map
    dict set map $key [expr {([dict exists $map $key] ? [dict get $map $key] : 0.0) + $mw}]
}
set square [expr {5 * $dbu}]
set die [$block getDieArea]
set map [dict create]
set map_mw 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "scu_tile"} {
        continue
    } elseif {$mode eq "func" && [$master getName] eq "fakeram_256x128"} {
        set inst_w [expr {$sram_mw * 1e-3}]
        incr srams
    } else {
        set inst_w [lindex [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_scene]] 3]
    }
    if {$mode eq "func"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $inst_w}]
    }
    set map_mw [expr {$map_mw + $inst_w * 1e3}]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set area [expr {double([$box dx]) * [$box dy]}]
        for {set column [expr {[$box xMin] / $square}]} {$column * $square < [$box xMax]} {incr column} {
            for {set row [expr {[$box yMin] / $square}]} {$row * $square < [$box yMax]} {incr row} {
                set dx [expr {min([$box xMax], ($column + 1) * $square) - max([$box xMin], $column * $square)}]
                set dy [expr {min([$box yMax], ($row + 1) * $square) - max([$box yMin], $row * $square)}]
                add_power map "$column $row" [expr {$inst_w * 1e3 * $dx * $dy / $area}]
            }
        }
    } else {
        set key "[expr {[$box xCenter] / $square}] [expr {[$box yCenter] / $square}]"
        add_power map $key [expr {$inst_w * 1e3}]
    }
}
set own_mw [expr {$mode eq "func" ? $map_mw : [dict get $groups Total]}]
if {$mode eq "func"} {
    puts [format "Power: %.2f mW with %d SRAMs at %.1f mW, analysed at %.2f times: %.2f mW" \
        $own_mw $srams $sram_mw $scale [expr {$scale * $own_mw}]]
}
set file [open $out/power_mw.txt w]
puts $file [format %.3f $own_mw]
close $file
set file [open $out/power_map.txt w]
puts $file "# Power of $level in $mode by squares of 5 um, mW at each centre, written by scripts/static_ir.tcl"
puts $file [format "# die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
foreach key [lsort -dictionary [dict keys $map]] {
    lassign $key column row
    puts $file [format "%.3f %.3f %.6f" [expr {($column + 0.5) * $square / double($dbu)}] \
        [expr {($row + 0.5) * $square / double($dbu)}] [dict get $map $key]]
}
close $file

# Spread each tile's power over the vias that feed its straps
# The analysis hangs a block's whole current on one node of its pins. A
# small stand-in block sits on each M6 to M7 via inside a tile instead, and
# each square of the tile's power map feeds from the nearest via of each
# net; the tile itself draws none.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scu_tile"} {
        lappend tiles $inst
    }
}
set feed_tile [dict create]
if {[llength $tiles]} {
    if {![info exists ::env(TILE_POWER)] || $::env(TILE_POWER) eq ""} {
        fail "$level: the tiles' $mode power is not given"
    }
    set file [open $::env(TILE_POWER)]
    set tile_map {}
    set tile_mw 0.0
    set tile_die {}
    while {[gets $file line] >= 0} {
        if {[regexp {^# die (\S+) (\S+)$} $line -> width height]} {
            set tile_die [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
        } elseif {[string match #* $line]} {
            continue
        } elseif {[llength $line] == 3 && [string is double -strict [lindex $line 2]]} {
            lassign $line x y mw
            lappend tile_map [expr {$x * $dbu}] [expr {$y * $dbu}] $mw
            set tile_mw [expr {$tile_mw + $mw}]
        } else {
            close $file
            fail "$level: a line of $::env(TILE_POWER) is not read: $line"
        }
    }
    close $file
    if {![llength $tile_die] || $tile_mw <= 0} {
        fail "$level: no tile power map in $::env(TILE_POWER)"
    }
    set lef $out/tile_feed.lef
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
    foreach tile $tiles {
        set outline [$tile getBBox]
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
                    if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
                        lappend points [list $x $y]
                    }
                }
            }
            if {![llength $points]} {
                fail "$level: no $net via reaches [$tile getName]"
            }
            # Give each square's power to the nearest via
            set share [lrepeat [llength $points] 0.0]
            lassign $tile_die width height
            set orient [$tile getOrient]
            if {$orient ni {R0 MX MY R180} || [$outline dx] != $width || [$outline dy] != $height} {
                fail "$level: [$tile getName] is placed $orient in [$outline dx] x [$outline dy], not as its map"
            }
            foreach {x y mw} $tile_map {
                set x [expr {[$outline xMin] + ($orient in {MY R180} ? $width - $x : $x)}]
                set y [expr {[$outline yMin] + ($orient in {MX R180} ? $height - $y : $y)}]
                set nearest 0
                set best ""
                set index 0
                foreach point $points {
                    set distance [expr {([lindex $point 0] - $x) ** 2 + ([lindex $point 1] - $y) ** 2}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set nearest $index
                    }
                    incr index
                }
                lset share $nearest [expr {[lindex $share $nearest] + $mw}]
            }

            set master [[ord::get_db] findMaster tile_feed_$net]
            foreach point $points mw $share {
                lassign $point x y
                set feed [odb::dbInst_create $block $master "tile_feed_[incr feeds]"]
                $feed setLocation [expr {$x - 272}] [expr {$y - 144}]
                $feed setPlacementStatus FIRM
                [$feed findITerm $net] connect [$block findNet $net]
                set_pdnsim_inst_power -inst [$feed getName] -power [expr {$scale * $mw * 1e-3}]
                dict set feed_tile [$feed getName] [$tile getName]
            }
        }
        set_pdnsim_inst_power -inst [$tile getName] -power 0
    }
    puts [format "Load: %.2f mW in the top's cells and %.2f mW in each of %d tiles, fed at %d vias, %.1f mW in all%s" \
        $own_mw $tile_mw [llength $tiles] $feeds [expr {$scale * ($own_mw + [llength $tiles] * $tile_mw)}] \
        [expr {$scale != 1.0 ? " at $scale times" : ""}]]
}

# Find the highest layer of each rail's grid
proc top_layer {block net} {
    set top ""
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
                set top $layer
            }
        }
    }
    if {$top eq ""} {
        fail "[$block getName]: $net has no grid"
    }
    $top getName
}

# Take the feed points
# Without a source list, each rail is fed along the supply pin shapes on
# its grid's highest layer, at points 1 um apart, which covers every node
# of the straps.
set sources [dict create VDD {} VSS {}]
if {[info exists ::env(SOURCES)] && $::env(SOURCES) ne ""} {
    set file [open $::env(SOURCES)]
    set net ""
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string match #* $line] || $line eq {[power.sources]}} {
            continue
        } elseif {[regexp {^(VDD|VSS) = \[$} $line -> net]} {
            continue
        } elseif {$line eq "\]"} {
            set net ""
        } elseif {$net ne "" && [regexp {^\["(\w+)", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> layer x y]} {
            dict lappend sources $net [list $layer $x $y]
        } else {
            fail "$level: line $number of $::env(SOURCES) is not read: $line"
        }
    }
    close $file
    set source_file $::env(SOURCES)
} else {
    foreach net {VDD VSS} {
        set layer [top_layer $block $net]
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getName] ne $net} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $layer} {
                        continue
                    }
                    set horizontal [expr {[$box dx] >= [$box dy]}]
                    set length [expr {($horizontal ? [$box dx] : [$box dy]) / double($dbu)}]
                    set middle [expr {($horizontal ? [$box yCenter] : [$box xCenter]) / double($dbu)}]
                    set start [expr {($horizontal ? [$box xMin] : [$box yMin]) / double($dbu)}]
                    set steps [expr {max(1, int(ceil($length)))}]
                    for {set step 0} {$step < $steps} {incr step} {
                        set along [expr {$start + ($step + 0.5) * $length / $steps}]
                        dict lappend sources $net [expr {$horizontal ? [list $layer $along $middle]
                                                                       : [list $layer $middle $along]}]
                    }
                }
            }
        }
    }
    set source_file $out/sources.toml
    set file [open $source_file w]
    puts $file "# Supply pin feed points of $level, written by scripts/static_ir.tcl"
    puts $file "\[power.sources\]"
    foreach net {VDD VSS} {
        puts $file "$net = \["
        foreach point [dict get $sources $net] {
            puts $file [format "    \[\"%s\", %.3f, %.3f\]," {*}$point]
        }
        puts $file "\]"
    }
    close $file
}

# Find the spacing of the feed points along the straps of a layer
# Points on one strap share the coordinate across the layer's direction.
# Each point stands for the stretch of strap up to its neighbours, the
# median step, so that the points of a bump together cover the strap under
# the pad. A point with no neighbour on its strap covers 1 um.
proc feed_spacing {points layer} {
    set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
    lassign [expr {$direction eq "VERTICAL" ? {2 1} : {1 2}}] along across
    set steps {}
    set previous ""
    foreach point [lsort -real -index $across [lsort -real -index $along $points]] {
        if {$previous ne "" && abs([lindex $point $across] - [lindex $previous $across]) < 1e-6} {
            set step [expr {abs([lindex $point $along] - [lindex $previous $along])}]
            if {$step > 1e-6} {
                lappend steps $step
            }
        }
        set previous $point
    }
    if {![llength $steps]} {
        return ""
    }
    return [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
}

# Write each rail's sources for the solver
foreach net {VDD VSS} net_volts [list $volts 0] {
    set points [dict get $sources $net]
    if {![llength $points]} {
        fail "$level: no $net sources in $source_file"
    }
    set layer [top_layer $block $net]
    set size [feed_spacing $points $layer]
    if {$size eq ""} {
        set size 1.0
    }
    set file [open $out/$net.vsrc w]
    foreach point $points {
        lassign $point point_layer x y
        if {$point_layer ne $layer} {
            close $file
            fail "$level: a $net source in $source_file is on $point_layer, not on the grid's top layer $layer"
        }
        puts $file [format "%.3f, %.3f, %.3f, %s" $x $y $size $net_volts]
    }
    close $file
    puts [format "Sources: %d on %s for %s, each %.3f um square, from %s" [llength $points] $layer $net $size $source_file]
}

# Solve each rail
# The limit is the level's share of 3% at 1.25 times the load. Shift is
# held to it at its own load, so it keeps the same margin and shares.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set verdict PASS
foreach net {VDD VSS} {
    set map $out/$net.voltage.csv
    file delete $map
    if {[catch {with_output_to_variable result {
        analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $map}} error]} {
        fail "$level: the solver stopped on $net: $error"
    }
    puts $result
    foreach {-> warning} [regexp -all -inline -line {\[WARNING PSM-9101\] (.*)} $result] {
        puts "Note: $warning"
    }
    if {![regexp -line {^Total power\s*:\s*(\S+)} $result -> rail_w] ||
        ![regexp -line {^Worstcase IR drop\s*:\s*(\S+)} $result -> drop] ||
        ![string is double -strict $rail_w] || ![string is double -strict $drop]} {
        fail "$level: no drop of $net in the solver's report"
    }

    # Find the pin of the worst drop
    if {![file readable $map]} {
        fail "$level: the solver wrote no voltage map of $net"
    }
    set file [open $map]
    gets $file
    set worst ""
    set worst_feed ""
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        if {![string is double -strict $voltage]} {
            close $file
            fail "$level: line of $map is not read: $line"
        }
        set pin_drop [expr {$net eq "VSS" ? $voltage : $volts - $voltage}]
        if {$worst eq "" || $pin_drop > [lindex $worst 0]} {
            set worst [list $pin_drop $inst $x $y]
        }
        if {[dict exists $feed_tile $inst] && ($worst_feed eq "" || $pin_drop > [lindex $worst_feed 0])} {
            set worst_feed [list $pin_drop [dict get $feed_tile $inst] $x $y]
        }
    }
    close $file
    if {$worst eq ""} {
        fail "$level: the voltage map of $net is empty"
    }
    lassign $worst pin_drop inst x y
    set drop [expr {max($drop, $pin_drop)}]
    if {[dict exists $feed_tile $inst]} {
        set inst "the feed of [dict get $feed_tile $inst]"
    }
    if {$worst_feed ne ""} {
        lassign $worst_feed feed_drop tile feed_x feed_y
        puts [format "Tile feed of %s: worst drop %.2f mV, %.3f%% of %.2f V, into %s (%s, %s)" \
            $net [expr {$feed_drop * 1e3}] [expr {100.0 * $feed_drop / $volts}] $volts $tile $feed_x $feed_y]
    }
    set pct [expr {100.0 * $drop / $volts}]
    set status [expr {$pct <= $limit ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        set verdict FAIL
    }
    puts [format "%s %s %s: %.2f mW, worst drop %.2f mV, %.3f%% of %.2f V (at most %s%%), at %s (%s, %s)" \
        $status $level $net [expr {$rail_w * 1e3}] [expr {$drop * 1e3}] $pct $volts $limit $inst $x $y]
}

puts "[expr {$mode eq "func" ? "Functional" : "Shift"}] drop of $level: $verdict"
if {$verdict ne "PASS"} {
    exit 1
}
