include = "signoff/dpd_top.limits.toml"
design = "design.json"

[files]
synth = "build/dpd_top/synth/dpd_top.v"
def = "build/dpd_top/final/final.def"
gds = "build/dpd_top/final/dpd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# the tile, hardened by its own flow and signed off by its own run
[[macro]]
name = "dpd_tile"
lef = "build/dpd_tile/final/final.lef"
gds = "build/dpd_tile/final/final.gds"
lib = { slow = "build/dpd_tile/final/dpd_tile_ss.lib", typical = "build/dpd_tile/final/dpd_tile_tt.lib", fast = "build/dpd_tile/final/dpd_tile_ff.lib" }
report = "build/signoff/tile-full/report.json"

# scan flops and chains, swapped and stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched by place after global placement; the scan ports stand in the RTL with their outputs tied low"

# toggles into the other clock's domain, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.ring_reset_flag", "u_ring_node.u_compute.acknowledge_toggle", "u_ring_node.u_compute.compute_reset_flag"]
reason = "request and acknowledge toggles of the ring handshake and each side's reset flag, each taken by a two-flop synchronizer in the other domain"

# request held stable from the ring to the compute domain
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "held by the ring node from before the request toggle until the acknowledge returns, and taken in the compute domain only after the synchronized toggle"

# response held stable from the compute domain to the ring
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_compute.response_status", "u_ring_node.u_compute.response_data"]
reason = "held by the compute side from before the acknowledge toggle until the next request, and taken by the ring node only after the synchronized toggle"

# asynchronous resets, released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset synchronizer"
