# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

proc bits {name first last} {
    set names {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Order the west edge from north to south, each bus in bit order
# The memory controller and the DMA engine sit west of the cluster. Each
# reset stands beside the handshake outputs that it must close within the
# cycle in which it falls, and the static test controls close the list.
set order [concat \
    [bits ingress_data 0 511] ingress_valid ingress_ready \
    rst_n result_valid result_ready \
    [bits result_data 0 511] [bits result_tag 0 15] [bits result_block 0 5] [bits result_mask 0 7] \
    ring_rst_n ring_out_valid [bits ring_out_flit 0 47] ring_in_valid [bits ring_in_flit 0 47] \
    [bits scan_in 0 35] [bits scan_out 0 35] scan_clk_out test_mode scan_en]
set clocks {clk ring_clk}

# Check that the lists name every port once
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set listed [lsort [concat $order $clocks]]
if {$ports ne $listed} {
    utl::error FLW 931 "Pin lists and ports differ: [llength $listed] listed, [llength $ports] ports"
}

# Place the west pins centred on the spine
# Neighbours alternate between M4 and M6, so each layer keeps three or four
# of its tracks between pins while the whole list spans about 120 um.
set slot 0.096
set pin_length 0.192
set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set count [llength $order]
set north [expr {$die_height / 2.0 + ($count - 1) * $slot / 2.0}]
for {set i 0} {$i < $count} {incr i} {
    set layer [expr {$i % 2 ? "M6" : "M4"}]
    lassign [dict get $tracks $layer] offset pitch wire
    set y [expr {$offset + round(($north - $i * $slot - $offset) / $pitch) * $pitch}]
    place_pin -pin_name [lindex $order $i] -layer $layer -location [list [expr {$pin_length / 2}] $y] \
        -pin_size [list $pin_length $wire]
}

# Place both clocks on the south edge at the southwest corner
# Each enters on M7, the layer of its trunk north through the strip.
set x 8.016
foreach clock $clocks {
    place_pin -pin_name $clock -layer M7 -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list 0.032 $pin_length]
    set x [expr {$x + 6.016}]
}
puts [format "Top pins: %d on the west edge from y = %.1f to %.1f um, clocks at the southwest corner" \
    $count [expr {$north - ($count - 1) * $slot}] $north]
