# Picture of a routed layout

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Wake the viewer
# Its first picture of a session is always lost, so take a throwaway one
# before the real one.
save_image $::env(PNG)
gui::fit

# Show the signal wires on every layer, without the supply straps, fill
# and cell insides
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.22 $::env(PNG)
exit
