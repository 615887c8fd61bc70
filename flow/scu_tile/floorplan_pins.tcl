# Tile pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

proc bits {name first last} {
    set names {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Order the pins along the spine edge, west to east
# Lane i reads load_data bits 8i to 8i+7 and gives bitmap_data bit i, and
# lanes 16j to 16j+15 sit under macro pair j, so each lane's pins are
# aimed at its own slice of the edge. The ring enters at the west end and
# leaves at the east end, towards the next tile of a north row. Clocks,
# resets and the control handshakes meet the address generator at the
# centre. Chain k runs through the quarter of lanes 16k to 16k+15.
set lane_pitch [expr {$die_width / 64.0}]
set order {}

proc aim {pins x} {
    upvar order order
    foreach pin $pins {
        lappend order [list $pin $x]
    }
}

aim [concat ring_in_valid [bits ring_in_flit 0 47]] 0.0
for {set lane 0} {$lane < 64} {incr lane} {
    set x [expr {($lane + 0.5) * $lane_pitch}]
    if {$lane % 16 == 0} {
        aim [list "scan_in\[[expr {$lane / 16}]\]"] $x
    }
    if {$lane == 32} {
        aim [concat load_start [bits load_tag 0 15] [bits load_count 0 12] load_valid load_credit load_hold \
            rst_n clk ring_clk ring_rst_n test_mode scan_en \
            bitmap_credit bitmap_valid [bits bitmap_block 0 5]] [expr {$die_width / 2.0}]
    }
    aim [concat [bits load_data [expr {8 * $lane}] [expr {8 * $lane + 7}]] [list "bitmap_data\[$lane\]"]] $x
    if {$lane % 16 == 15} {
        aim [list "scan_out\[[expr {$lane / 16}]\]"] $x
    }
}
aim [concat ring_out_valid [bits ring_out_flit 0 47]] $die_width

# Check that the list names every port once
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set listed [lsort [lmap entry $order {lindex $entry 0}]]
if {$ports ne $listed} {
    utl::error FLW 910 "Pin order and ports differ: [llength $listed] listed, [llength $ports] ports"
}

# Spread the pins on M5 tracks as near their aims as the order allows
# A forward pass keeps three tracks between neighbours, and a backward pass
# pulls the east end back inside the die.
set track_offset 0.012
set track_pitch 0.048
set spacing [expr {3 * $track_pitch}]
set count [llength $order]
set places {}
set x [expr {$track_offset + $track_pitch}]
foreach entry $order {
    set target [expr {$track_offset + ceil(([lindex $entry 1] - $track_offset) / $track_pitch) * $track_pitch}]
    set x [expr {max($target, $x)}]
    lappend places $x
    set x [expr {$x + $spacing}]
}
set x [expr {$track_offset + floor(($die_width - $track_pitch - $track_offset) / $track_pitch) * $track_pitch}]
for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set x [expr {min([lindex $places $i], $x)}]
    lset places $i $x
    set x [expr {$x - $spacing}]
}
if {[lindex $places 0] < 0} {
    utl::error FLW 911 "$count pins do not fit on the south edge"
}

# Place them on the south edge
set pin_length 0.192
for {set i 0} {$i < $count} {incr i} {
    set x [lindex $places $i]
    place_pin -pin_name [lindex $order $i 0] -layer M5 -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length]
}
