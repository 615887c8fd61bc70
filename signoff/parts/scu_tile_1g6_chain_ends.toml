# Tile chain ends of the 1.6 GHz grade

# Ahead of the qualified entries, which would take these steps too
[[crossing]]
scheme = "other"
from = ["u_tile_ring.shadow_lo1", "u_tile_ring.u_ring_xing_reset.u_peer_sync.stage"]
to = ["scan_out"]
modes = ["func"]
reason = "two scan chains end on ring registers, a word of the shadow query and the ring reset's synchronizer; scan_out carries chain data only in shift, where both clocks are one, and the top gates it with scan_en"
