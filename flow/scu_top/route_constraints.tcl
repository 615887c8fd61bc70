# Constraints ahead of global routing

# Time both modes from the constraints themselves, with the tree built
# The stage's copy, written by the flow, lacks some of the crossings'
# bounds, and the global route's repair chased a false miss from the
# descriptor FIFO's ring-clock entries into the core clock.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
time_both_modes

# Hold back fewer tracks on the spine's bus layers
# The global router keeps a quarter of every layer for the detailed
# router's losses. The 512-bit buses and the bitmap links run straight
# along the spine on M4 and M6, where the detailed router loses few
# tracks, and with a quarter held back the global route overflowed by
# about 1,200 tracks at the east end of stop B, where some 800 of them
# cross the spine beside stop B's own wiring. The detailed router then
# cleared every overflow, so that quarter was not needed there. M2 keeps it
# for the cells' pins, and the vertical layers, which have room, keep it too.
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
