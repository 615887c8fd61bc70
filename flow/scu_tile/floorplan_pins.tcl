# Tile pins

# Place the pins of flow/scu_tile/pins.tsv on M5 of the spine edge
set here [file dirname [info script]]
source [file join $here .. common floorplan_pin_file.tcl]
set pins [place_pins_from_file [file join $here pins.tsv] {M5 0.024} 0.192]
puts "Tile pins: [llength $pins] on the south edge from [file join $here pins.tsv]"
