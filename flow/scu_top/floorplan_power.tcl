# Top power grid

source [file join [file dirname [info script]] bump_array.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rows' grid in the strip and the spine
# M1 rails doubled on M2, with M5 and M6 straps on the tile's pitch. The
# tiles block these layers, so these straps stop at their edges.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Halve the M5 pitch under stop A
# Stop A's rows draw several times the die's mean power, and there the rails
# and their via stacks up to M5 gave a third of the top's worst drop. The
# extra straps end at x = 157 um, since each adds a via stack at every rail,
# which takes M4 tracks from the spine's long data routes further east.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0 -number_of_straps 29

# Run M7 over the whole core
# The straps cross every tile's M6 supply pins and the spine's M6 straps.
# The 4.9 um between neighbours leave the trunk and other signals room.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.896 -pitch 10.88 -offset 2.0 -extend_to_boundary

# Align the M8 and M9 straps with the bumps
# Each layer carries VDD and VSS straps 2.5 um apart, a pair every 5 um, and
# each bump row and column has a pair centred under it. A bump of either
# net therefore lands on three straps of its own net. The straps are 1.5 um
# wide, since the layers allow 2 um at most and want 1 um between wide
# straps. The stripe offsets count to the first strap's centre.
set bumps [bump_array [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $::env(TOP_BUMP_PITCH)]
lassign [lindex $bumps 0] bump_x bump_y
set strap 1.5
set pair 5.0
proc first_offset {centre origin strap pair} {
    set offset [expr {$centre - $origin}]
    set offset [expr {$offset - floor($offset / $pair) * $pair}]
    expr {$offset < $strap / 2.0 ? $offset + $pair : $offset}
}
add_pdn_stripe -grid core -layer M8 -width $strap -spacing [expr {$pair / 2 - $strap}] -pitch $pair \
    -offset [first_offset [expr {$bump_y - $pair / 4}] $core_bottom $strap $pair] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap -spacing [expr {$pair / 2 - $strap}] -pitch $pair \
    -offset [first_offset [expr {$bump_x - $pair / 4}] $core_left $strap $pair] -starts_with POWER

# Connect the layers
# Vias between the wide straps stand apart as the kit's rule deck wants:
# 78 nm for V5 to V7 and 114 nm for V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
