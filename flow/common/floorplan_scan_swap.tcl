# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 920 "Scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Name the pin that a chain's last flop drives
proc chain_end {block k} {
    set gate [$block findInst "gen_top_chain\[$k\].u_scan_out_gate"]
    if {$gate ne "NULL"} {
        return [$gate findITerm A1]
    }
    return [$block findBTerm "scan_out\[$k\]"]
}

proc has_loads {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set scan_en [port_net $block scan_en]

# Swap each plain rising-edge flop for the scan flop of the same drive
# Both store D and give QN, so the function and the polarity stay. The
# registers keep their names, and no scan flop has an asynchronous reset,
# so the reset synchronizers' flops stay plain and outside the chains.
set names [lsort [lmap inst [$block getInsts] {$inst getName}]]
set flops {}
foreach name $names {
    set inst [$block findInst $name]
    if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} {
        continue
    }
    if {$exclude ne "" && [regexp $exclude $name]} {
        continue
    }
    set pins {}
    foreach pin {D CLK QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
    dict for {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    lappend flops $scan
}

# Stitch first chains in name order
# The chains are stitched again by place after global placement; until
# then every scan input has a driver. Each scan flop gives QN, so a chain
# inverts its data at every flop.
set count [llength $flops]
for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $count / $chains}]
    set last [expr {($k + 1) * $count / $chains - 1}]
    set previous [port_net $block "scan_in\[$k\]"]
    for {set i $first} {$i <= $last} {incr i} {
        set inst [lindex $flops $i]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }

    # Drive the chain's end from its last flop in place of its tie cell
    # The end is scan_out, or pin A1 of the top's gate in front of it. A tie
    # cell goes only once nothing else reads it.
    set out [chain_end $block $k]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL" && ![has_loads $old]} {
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $out connect $previous
    puts "Scan chain $k: [expr {$last - $first + 1}] flops"
}
puts "Scan swap: $count flops in $chains chains"
