# Scan chains in placement order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {\.stage\[0\]}}]
set column_width 5.0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Name the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        # The top's group clock muxes take the functional clock on A1
        if {$input eq "NULL"} {
            set input [$inst findITerm A1]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc is_sync_first {inst pattern} {
    regexp $pattern [string map {\\ {}} [$inst getName]]
}

# Order a group of flops in columns, up one and down the next
proc serpentine {flops dbu width} {
    set placed [lmap inst $flops {
        lassign [$inst getLocation] x y
        list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }]
    set placed [lsort -real -index 1 $placed]
    set west [lindex $placed 0 1]
    set columns [dict create]
    foreach entry $placed {
        dict lappend columns [expr {int(([lindex $entry 1] - $west) / $width)}] $entry
    }
    set order {}
    set up 1
    foreach column [lsort -integer [dict keys $columns]] {
        set members [lsort -real -index 2 [dict get $columns $column]]
        if {!$up} {
            set members [lreverse $members]
        }
        foreach entry $members {
            lappend order [lindex $entry 0]
        }
        set up [expr {!$up}]
    }
    return $order
}

# Collect the scan flops and their clock ports
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend flops [list $inst [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [clock_port [$inst findITerm CLK]]]
    }
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]

# Find where each chain starts and ends
# A port may already have a buffer of its own, so follow buffers that serve
# only the port's path: from the scan input to the net that the first scan
# input reads, and back from the chain's end to the pin that the last flop
# must drive. A buffer that also drives other logic is never passed.
proc loads_of {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc head_net {block k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    while 1 {
        set loads [loads_of $net]
        if {[llength $loads] != 1 || [catch {[lindex $loads 0] getInst} inst] || ![is_buffer $inst]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# A top chain ends on pin A1 of its scan_out gate, a tile chain on the port
proc tail_pin {block k} {
    set gate [$block findInst "gen_top_chain\[$k\].u_scan_out_gate"]
    if {$gate ne "NULL"} {
        set pin [$gate findITerm A1]
    } else {
        set pin [$block findBTerm "scan_out\[$k\]"]
    }
    while 1 {
        set net [$pin getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [loads_of $net]] != 1} {
            return $pin
        }
        set pin [[$driver getInst] findITerm A]
    }
}

# Split the flops by place into chains of equal length
# Chain k takes the k-th quarter from the west, the quarter of its pins.
# Within a chain the core flops come first and the flops of other clocks
# after them, so that each chain crosses between clock trees once, from the
# core tree to the smaller one. Its clock arrives earlier in shift, so that
# step keeps its hold without a delay cell.
for {set k 0} {$k < $chains} {incr k} {
    set members [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
    set groups [dict create]
    foreach entry $members {
        dict lappend groups [lindex $entry 2] [lindex $entry 0]
    }
    set order {}
    if {[dict exists $groups clk]} {
        lappend order {*}[serpentine [dict get $groups clk] $dbu $column_width]
    }
    foreach port [lsort [dict keys $groups]] {
        if {$port ne "clk"} {
            lappend order {*}[serpentine [dict get $groups $port] $dbu $column_width]
        }
    }

    # Keep a synchronizer's first stage off the chain's end
    # The database keeps the netlist's escapes in names, as in stage\[0\], so
    # they are matched without them.
    if {[is_sync_first [lindex $order end] $sync_first]} {
        for {set i [expr {[llength $order] - 2}]} {$i > 0} {incr i -1} {
            if {![is_sync_first [lindex $order $i] $sync_first]} {
                break
            }
        }
        set moved [lindex $order $i]
        set order [concat [lreplace $order $i $i] [list $moved]]
    }

    # Stitch the chain again
    set head [head_net $block $k]
    set tail [tail_pin $block $k]
    set previous $head
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "[$inst getName]_QN"]
        }
        set previous [$qn getNet]
    }
    $tail disconnect
    $tail connect $previous
    puts "Scan chain $k: [llength $order] flops, clocks [lsort [dict keys $groups]]"
}
