# Clock tree preparation

# Drop stop B's region
# Its cells are placed, and every buffer that the tree and the repairs add
# to its nets would otherwise join the group and be legalized back into the
# region, far from the wire that it serves.
set block [ord::get_db_block]
set group [$block findGroup stop_b]
if {$group ne "NULL"} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
    puts "Clock tree: stop B's region dropped"
}

source [file join [file dirname [info script]] cts_trunk.tcl]
