# bse sign-off settings that every level shares: SRAMs, scan and crossings
# Each level's configuration includes this file beside its locked limits and the supply points of its layout;
# what differs between the levels (design file, built files, the constraints' variables and the faults' paths)
# stays there.

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan flops and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "core reset, asynchronous at the port; a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
reason = "ring reset, asynchronous at the port; a two-flop synchronizer in the ring domain"

# Settings transfer from the ring to the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.transfer_req", "u_cfg.ack", "u_cfg.cfg_loaded"]
reason = "four-phase request and acknowledge, and the core's loaded flag sent back to the ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold"]
reason = "the holding register is still while the request is high; the core loads it through a clock gate enabled by the synchronized request"
