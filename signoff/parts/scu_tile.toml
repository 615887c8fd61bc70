# Tile sign-off settings of both grades

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Tile ports are registered on both sides; the budget is derived in the tile's constraints
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Clock-domain crossings, all inside the ring node's crossing units
[[crossing]]
scheme = "synchroniser"
from = ["u_tile_ring.bist_ack", "u_tile_ring.bist_request", "u_tile_ring.commit_request", "u_tile_ring.commit_seen", "u_tile_ring.snapshot_ack", "u_tile_ring.snapshot_request"]
reason = "toggle handshakes of the commit, BIST start and status snapshot, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n", "rst_n"]
to = ["u_tile_ring.u_core_xing_reset.u_peer_sync.stage", "u_tile_ring.u_ring_xing_reset.u_peer_sync.stage"]
reason = "each crossing unit brings the other domain's reset in through a two-stage synchronizer, on assertion as well as release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "ring-domain reset synchronizer: asserts at once, releases on the second ring_clk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "core-domain reset synchronizer: asserts at once, releases on the second clk edge"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]", "u_ring_reset.stage[1]"]
modes = ["func"]
reason = "outputs of the two reset synchronizers, which clear their own domains and stop the crossing units"

[[crossing]]
scheme = "qualified"
from = ["u_tile_ring.shadow_lo0", "u_tile_ring.shadow_hi0", "u_tile_ring.shadow_lo1", "u_tile_ring.shadow_hi1", "u_tile_ring.shadow_ctrl"]
reason = "the shadow query is held while a commit is pending, and the core takes it on the synchronized commit toggle"

[[crossing]]
scheme = "qualified"
from = ["u_tile_ring.snapshot_hold", "u_tile_ring.bist_failed_hold"]
reason = "each status word is written with the toggle that offers it and held until the next one, or through a core reset until the crossing clears, and the ring side takes it on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["ring_rst_n", "rst_n"]
modes = ["func"]
reason = "each reset synchronizer's output asserts at once and feeds the synchronous resets, crossing stops and port gates of its own domain; a flop that meets the assertion between edges is being cleared anyway, and the release is on the clock"
