# Setup repair after placement

# Time both modes from the constraints themselves
# The stage's copy, written by the flow after the floorplan, lacks some of
# the crossings' bounds, and the repair chased a false 374 ps miss from the
# descriptor FIFO's ring-clock entries into the core clock.
source [file join [file dirname [info script]] modes.tcl]
time_both_modes
report_scenes placement

# Repair setup once the placer's sizing is done
# The spine's long links, from stop A to stop B and the far tiles, need
# buffers of their own, and the tree's budget is judged against a placement
# whose wires are already buffered.
repair_timing_helper -setup -skip_last_gasp

# Release the repairs' buffers from stop B's region
# A new buffer joins the group of the cell that drives it, so the buffers
# along stop B's links to the far tiles were legalized back into the region,
# up to 280 um from the wire that they split. Every cell that the layout
# tools made leaves the group and keeps its place.
source [file join [file dirname [info script]] place_release.tcl]
release_stop_b [ord::get_db_block]
report_scenes "placement repair"
report_worst_slack -max
report_tns
