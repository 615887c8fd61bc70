# Top sign-off settings of both grades

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[mutants.keep]]
module = "scu_reset_sync"
reason = "its flops clear asynchronously, and the bench checks that ring_out_valid drops as ring_rst_n falls, which a mutant build with a clocked clear would fail with no mutant on"

# Clock-domain crossings: the descriptor FIFO, the hold levels, the count
# copy and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.read_gray", "u_desc_fifo.write_gray"]
reason = "the descriptor FIFO's Gray-coded pointers, each through a two-stage synchronizer into the other side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_distributor.hold_q"]
reason = "each tile's load_hold level, for the ring's status register, through a two-stage synchronizer; the eight bits are independent levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_merge.count_request", "u_ring.seen_q"]
reason = "request and acknowledge toggles of the match count copy, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo.entry"]
reason = "a FIFO entry is written on ring_clk before the write pointer passes it, and the core reads it only once the synchronized pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_merge.count_hold"]
to = ["u_ring.copy"]
reason = "the counts hold still from the request toggle until the acknowledge returns, and the ring side copies them on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n", "rst_n"]
to = ["u_merge.u_count_reset.u_peer_sync.stage", "u_ring.u_count_reset.u_peer_sync.stage", "u_desc_fifo.u_read_reset.u_peer_sync.stage", "u_desc_fifo.u_write_reset.u_peer_sync.stage"]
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
scheme = "other"
from = ["ring_rst_n", "rst_n"]
modes = ["func"]
reason = "each reset synchronizer's output asserts at once and feeds the synchronous resets and crossing stops of its own domain, and the raw port gates the handshake outputs and the tiles' own reset pins, which each tile synchronizes itself; a flop that meets the assertion between edges is being cleared anyway, and every release is on the clock"
