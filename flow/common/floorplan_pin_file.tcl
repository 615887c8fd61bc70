# Pins from a pin file

# Place every port as its level's pin file gives it
# The file has a header row and then one line per pin: name, side, layer,
# order along the side and offset in um. The offset is the centre of the
# pin along its edge from the die's southwest corner. Order counts west to
# east on the south and north edges, and north to south on the west and
# east edges, as the team lists them.
proc place_pins_from_file {path widths depth} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]

    # Read the file
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set pins {}
    set header ""
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        set fields [split $line \t]
        if {$header eq ""} {
            set header $fields
            if {$header ne {pin side layer order offset}} {
                utl::error FLW 920 "$path: the header row is not pin, side, layer, order, offset"
            }
            continue
        }
        lassign $fields name side layer order offset
        if {[llength $fields] != 5 || $side ni {south north west east} || ![dict exists $widths $layer]
            || ![string is integer -strict $order] || ![string is double -strict $offset]} {
            utl::error FLW 921 "$path: line $number is not read: $line"
        }
        lappend pins [list $name $side $layer $order $offset]
    }

    # Check that the file names every port once
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports [$bterm getName]
        }
    }
    set ports [lsort $ports]
    set listed [lsort [lmap pin $pins {lindex $pin 0}]]
    if {$ports ne $listed} {
        utl::error FLW 922 "$path and the ports differ: [llength $listed] listed, [llength $ports] ports"
    }

    # Check that each side counts up along its edge
    foreach side {south north west east} {
        set along [lsort -integer -index 3 [lsearch -all -inline -index 1 $pins $side]]
        set step [expr {$side in {south north} ? 1 : -1}]
        set count 0
        set last ""
        foreach pin $along {
            if {[lindex $pin 3] != [incr count]} {
                utl::error FLW 923 "$path: the $side side has no pin $count in its order"
            }
            if {$last ne "" && $step * ([lindex $pin 4] - $last) <= 0} {
                utl::error FLW 924 "$path: [lindex $pin 0] is out of order along the $side side"
            }
            set last [lindex $pin 4]
        }
    }

    # Place the pins
    foreach pin $pins {
        lassign $pin name side layer order offset
        set width [dict get $widths $layer]
        switch $side {
            south {set location [list $offset [expr {$depth / 2}]]}
            north {set location [list $offset [expr {$die_height - $depth / 2}]]}
            west  {set location [list [expr {$depth / 2}] $offset]}
            east  {set location [list [expr {$die_width - $depth / 2}] $offset]}
        }
        set size [expr {$side in {south north} ? [list $width $depth] : [list $depth $width]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }
    return $pins
}
