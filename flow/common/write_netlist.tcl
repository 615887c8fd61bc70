# Write a saved stage as a Verilog netlist

read_db $::env(DB)

# Drop the ports of REMOVE_PORTS, each bit of a bus included
# Only the session's copy loses them; the saved stage stays as it is.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach port [expr {[info exists ::env(REMOVE_PORTS)] ? $::env(REMOVE_PORTS) : ""}] {
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
puts "Netlist: $removed port bits removed"

write_verilog $::env(NETLIST)
