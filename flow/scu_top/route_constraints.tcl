# Constraints ahead of global routing

# Read the flow's constraints again, with the tree built
# The stage's copy, written by the flow, lacks some of the crossings'
# bounds, and the global route's repair chased a false miss from the
# descriptor FIFO's ring-clock entries into the core clock.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
