# Bump array

# List the bumps as {x y net}, in microns from the die's lower left corner
# They stand on a square pitch centred on the die, with VDD and VSS
# alternating along every row and column.
proc bump_array {die_width die_height pitch} {
    set columns [expr {int($die_width / $pitch)}]
    set rows [expr {int($die_height / $pitch)}]
    set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
    set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]
    set bumps {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            lappend bumps [list [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] $net]
        }
    }
    return $bumps
}
