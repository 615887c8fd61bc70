# Constraints of one mode as the finished layout resolves them

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# Read the mode with its clocks propagated
# The port budgets count from the mean clock arrival of the routed trees,
# which the written file keeps as a reference pin of each port's clock.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT)
puts "Constraints of $::env(SDC) in $::env(OUT)"
