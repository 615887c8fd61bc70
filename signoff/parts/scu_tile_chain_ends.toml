# Tile chain ends of the 1.5 GHz grade

# Ahead of the qualified entries, which would take these steps too
[[crossing]]
scheme = "other"
from = ["u_tile_ring.ring_out_flit"]
to = ["scan_out"]
modes = ["func"]
reason = "a scan chain ends on a ring register; scan_out carries chain data only in shift, where both clocks are one, and the top gates it with scan_en"
