# Both modes at both corners

# Time func and shift at SS and FF as four scenes
# The flow's own steps read one SDC, in which the scan ports have a
# multicycle and the shift phases are missing. The repairs from placement on
# see sign-off's two modes instead, so that shift hold is mended with the
# rest. The stage's two corners become the func scenes, and the func mode is
# left as the mode of commands, so that the SDC that the stage writes is
# the func mode's.
proc time_both_modes {} {
    set_mode func
    read_sdc $::env(TOP_FUNC_SDC)
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    read_sdc $::env(TOP_SHIFT_SDC)
    foreach mode {shift func} {
        set_mode $mode
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
}

# Print the worst setup and hold of each scene
proc report_scenes {label} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts [format "Scenes %s: %-12s setup %8.1f ps, hold %8.1f ps" $label $name \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
}
