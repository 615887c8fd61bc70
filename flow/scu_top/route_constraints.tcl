# Constraints ahead of global routing

# Time both modes from the constraints themselves, with the tree built
# The stage's copy, written by the flow, lacks some of the crossings'
# bounds, and the global route's repair chased a false miss from the
# descriptor FIFO's ring-clock entries into the core clock.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
time_both_modes
