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

# Give the group muxes the SLVT flavour of their cell
# Each lies on every register's clock path, and the RVT cell took 82 ps at
# SS into its legs, which put column 3's tiles 29 ps past the insertion
# budget.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match u_test_clock.gen_group*_mux.u_mux [$inst getName]] && [regsub {_R$} $master {_SL} fast]} {
        $inst swapMaster [[ord::get_db] findMaster $fast]
    }
}

source [file join [file dirname [info script]] cts_trunk.tcl]
