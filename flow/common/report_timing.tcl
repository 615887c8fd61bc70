# Slack of a saved stage at the slow corner

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Report the figures, then the worst paths of each group
report_wns
report_tns
report_wns -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 40 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# Count the cells by threshold flavour
set counts [dict create SL 0 L 0 R 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] && ![string match TAPCELL* $master]} {
        dict incr counts $flavour
        incr cells
    }
}
dict for {flavour count} $counts {
    puts [format "flavour %s: %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
