# Release of tool-made cells from stop B's region

# Synthesis names its cells u_* or _N_, and the layout tools give theirs
# other names
proc release_stop_b {block} {
    set group [$block findGroup stop_b]
    set released 0
    foreach inst [$group getInsts] {
        if {![regexp {^(u_|_)} [$inst getName]]} {
            $group removeInst $inst
            incr released
        }
    }
    puts "Stop B: $released tool-made cells released from its region"
}
