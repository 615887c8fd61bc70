# Top pins

# Place the pins of flow/scu_top/pins.tsv
# The west pins take every second track of M4 and M6, and the clocks enter
# on M7.
set here [file dirname [info script]]
source [file join $here .. common floorplan_pin_file.tcl]
set pins [place_pins_from_file [file join $here pins.tsv] {M4 0.024 M6 0.032 M7 0.032} 0.192]
set west [lsearch -all -inline -index 1 $pins west]
puts [format "Top pins: %d on the west edge from y = %.1f to %.1f um, %d at the southwest corner" \
    [llength $west] [tcl::mathfunc::min {*}[lmap pin $west {lindex $pin 4}]] \
    [tcl::mathfunc::max {*}[lmap pin $west {lindex $pin 4}]] [expr {[llength $pins] - [llength $west]}]]
