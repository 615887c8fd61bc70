# Tile models under the crosstalk bound

set corner $::env(CORNER)
set model $::env(MODEL)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)

# Time the routed tile with its coupling scaled
# The slow model counts every coupling capacitance twice and the fast one
# none, so that the top's ECO sees the tile's own share of each crossing
# under the same bound as its own wires.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -coupling_reduction_factor $::env(COUPLING) $::env(SPEF)

write_timing_model -cell_name scu_tile -library_name scu_tile_bound_$corner $model
puts "Tile model of the $corner corner under the bound in $model"
