# Slack of a saved top stage, by path class

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns
report_wns -min
report_tns -min

# Class the failing endpoints by the units at both ends
# A class is named by its start and end, to the first bracket or dot of
# their names, such as "u_merge.slot_word -> result_data".
proc path_classes {side} {
    set classes [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set ends {}
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            regsub {[\[$/].*} [get_full_name $pin] {} unit
            lappend ends $unit
        }
        set key [join $ends " -> "]
        set slack [get_property $path slack]
        dict incr classes $key
        if {![dict exists $classes "$key worst"] || $slack < [dict get $classes "$key worst"]} {
            dict set classes "$key worst" $slack
        }
    }
    puts "Failing $side endpoints by class: count, worst slack"
    foreach {key count} [dict filter $classes script {key value} {expr {![string match "* worst" $key]}}] {
        lappend rows [list $count [dict get $classes "$key worst"] $key]
    }
    if {[info exists rows]} {
        foreach row [lsort -integer -decreasing -index 0 $rows] {
            puts [format "%7d %9.1f  %s" {*}$row]
        }
    }
}
path_classes max
path_classes min

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
