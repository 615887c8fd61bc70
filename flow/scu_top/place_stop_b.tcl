# Stop B's input gates

# Tell whether every load of a cell's outputs is a member of the group
proc loads_in_group {inst group} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
                return 0
            }
        }
    }
    return 1
}

set block [ord::get_db_block]
set group [$block findGroup stop_b]
if {$group eq "NULL"} {
    utl::error FLW 940 "Stop B's group is missing"
}

# Add the gates that feed only stop B, walking back from its registers
# The floorplan traces the group forward from its registers, so the gates
# in front of them, such as the reset gating of the 512 load bits, join no
# group. The placer then keeps them out of the region, and they lined its
# east face, where every load bit crossed it three times.
set queue [$group getInsts]
set added 0
for {set i 0} {$i < [llength $queue]} {incr i} {
    foreach iterm [[lindex $queue $i] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 64} {
            continue
        }
        foreach driver [$net getITerms] {
            set cell [$driver getInst]
            if {![$driver isOutputSignal] || [$cell getGroup] ne "NULL" || [$cell isBlock]
                || [$cell findITerm CLK] ne "NULL" || ![loads_in_group $cell $group]} {
                continue
            }
            $group addInst $cell
            lappend queue $cell
            incr added
        }
    }
}
puts "Stop B: $added gates in front of its registers join its region"
