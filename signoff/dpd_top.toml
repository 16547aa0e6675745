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
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched by place after global placement, with the top's own flops of each chain between its last tile and its scan output; the scan ports stand in the RTL with their outputs tied low"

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

# bump feed points, written by make bumps-top (flow/top/bumps.tcl) from the
# bump plan in flow/top/config.tcl
[power]
sources.VDD = [
  ["M9", 9.560, 10.200], ["M9", 9.560, 18.200], ["M9", 9.560, 26.200],
  ["M9", 95.960, 10.200], ["M9", 95.960, 18.200], ["M9", 95.960, 26.200], ["M9", 85.160, 10.200], ["M9", 85.160, 18.200], ["M9", 85.160, 26.200],
  ["M9", 171.560, 10.200], ["M9", 171.560, 18.200], ["M9", 171.560, 26.200],
  ["M9", 257.960, 10.200], ["M9", 257.960, 18.200], ["M9", 257.960, 26.200], ["M9", 247.160, 10.200], ["M9", 247.160, 18.200], ["M9", 247.160, 26.200],
  ["M9", 333.560, 10.200], ["M9", 333.560, 18.200], ["M9", 333.560, 26.200],
  ["M9", 419.960, 10.200], ["M9", 419.960, 18.200], ["M9", 419.960, 26.200], ["M9", 409.160, 10.200], ["M9", 409.160, 18.200], ["M9", 409.160, 26.200],
  ["M9", 52.760, 50.200], ["M9", 52.760, 58.200], ["M9", 52.760, 66.200],
  ["M9", 139.160, 50.200], ["M9", 139.160, 58.200], ["M9", 139.160, 66.200], ["M9", 128.360, 50.200], ["M9", 128.360, 58.200], ["M9", 128.360, 66.200],
  ["M9", 214.760, 50.200], ["M9", 214.760, 58.200], ["M9", 214.760, 66.200], ["M9", 203.960, 50.200], ["M9", 203.960, 58.200], ["M9", 203.960, 66.200],
  ["M9", 290.360, 50.200], ["M9", 290.360, 58.200], ["M9", 290.360, 66.200],
  ["M9", 376.760, 50.200], ["M9", 376.760, 58.200], ["M9", 376.760, 66.200], ["M9", 365.960, 50.200], ["M9", 365.960, 58.200], ["M9", 365.960, 66.200],
  ["M9", 452.360, 50.200], ["M9", 452.360, 58.200], ["M9", 452.360, 66.200],
  ["M9", 9.560, 90.200], ["M9", 9.560, 98.200], ["M9", 9.560, 106.200],
  ["M9", 95.960, 90.200], ["M9", 95.960, 98.200], ["M9", 95.960, 106.200], ["M9", 85.160, 90.200], ["M9", 85.160, 98.200], ["M9", 85.160, 106.200],
  ["M9", 171.560, 90.200], ["M9", 171.560, 98.200], ["M9", 171.560, 106.200],
  ["M9", 257.960, 90.200], ["M9", 257.960, 98.200], ["M9", 257.960, 106.200], ["M9", 247.160, 90.200], ["M9", 247.160, 98.200], ["M9", 247.160, 106.200],
  ["M9", 333.560, 90.200], ["M9", 333.560, 98.200], ["M9", 333.560, 106.200],
  ["M9", 419.960, 90.200], ["M9", 419.960, 98.200], ["M9", 419.960, 106.200], ["M9", 409.160, 90.200], ["M9", 409.160, 98.200], ["M9", 409.160, 106.200],
  ["M9", 52.760, 130.200], ["M9", 52.760, 138.200], ["M9", 52.760, 146.200],
  ["M9", 139.160, 130.200], ["M9", 139.160, 138.200], ["M9", 139.160, 146.200], ["M9", 128.360, 130.200], ["M9", 128.360, 138.200], ["M9", 128.360, 146.200],
  ["M9", 214.760, 130.200], ["M9", 214.760, 138.200], ["M9", 214.760, 146.200], ["M9", 203.960, 130.200], ["M9", 203.960, 138.200], ["M9", 203.960, 146.200],
  ["M9", 290.360, 130.200], ["M9", 290.360, 138.200], ["M9", 290.360, 146.200],
  ["M9", 376.760, 130.200], ["M9", 376.760, 138.200], ["M9", 376.760, 146.200], ["M9", 365.960, 130.200], ["M9", 365.960, 138.200], ["M9", 365.960, 146.200],
  ["M9", 452.360, 130.200], ["M9", 452.360, 138.200], ["M9", 452.360, 146.200],
  ["M9", 9.560, 170.200], ["M9", 9.560, 178.200], ["M9", 9.560, 186.200],
  ["M9", 95.960, 170.200], ["M9", 95.960, 178.200], ["M9", 95.960, 186.200], ["M9", 85.160, 170.200], ["M9", 85.160, 178.200], ["M9", 85.160, 186.200],
  ["M9", 171.560, 170.200], ["M9", 171.560, 178.200], ["M9", 171.560, 186.200],
  ["M9", 257.960, 170.200], ["M9", 257.960, 178.200], ["M9", 257.960, 186.200], ["M9", 247.160, 170.200], ["M9", 247.160, 178.200], ["M9", 247.160, 186.200],
  ["M9", 333.560, 170.200], ["M9", 333.560, 178.200], ["M9", 333.560, 186.200],
  ["M9", 419.960, 170.200], ["M9", 419.960, 178.200], ["M9", 419.960, 186.200], ["M9", 409.160, 170.200], ["M9", 409.160, 178.200], ["M9", 409.160, 186.200],
  ["M9", 52.760, 210.200], ["M9", 52.760, 218.200], ["M9", 52.760, 226.200],
  ["M9", 139.160, 210.200], ["M9", 139.160, 218.200], ["M9", 139.160, 226.200], ["M9", 128.360, 210.200], ["M9", 128.360, 218.200], ["M9", 128.360, 226.200],
  ["M9", 214.760, 210.200], ["M9", 214.760, 218.200], ["M9", 214.760, 226.200], ["M9", 203.960, 210.200], ["M9", 203.960, 218.200], ["M9", 203.960, 226.200],
  ["M9", 290.360, 210.200], ["M9", 290.360, 218.200], ["M9", 290.360, 226.200],
  ["M9", 9.560, 250.200], ["M9", 9.560, 258.200], ["M9", 9.560, 266.200],
  ["M9", 95.960, 250.200], ["M9", 95.960, 258.200], ["M9", 95.960, 266.200], ["M9", 85.160, 250.200], ["M9", 85.160, 258.200], ["M9", 85.160, 266.200],
  ["M9", 171.560, 250.200], ["M9", 171.560, 258.200], ["M9", 171.560, 266.200],
  ["M9", 257.960, 250.200], ["M9", 257.960, 258.200], ["M9", 257.960, 266.200], ["M9", 247.160, 250.200], ["M9", 247.160, 258.200], ["M9", 247.160, 266.200],
  ["M9", 52.760, 290.200], ["M9", 52.760, 298.200], ["M9", 52.760, 306.200],
  ["M9", 139.160, 290.200], ["M9", 139.160, 298.200], ["M9", 139.160, 306.200], ["M9", 128.360, 290.200], ["M9", 128.360, 298.200], ["M9", 128.360, 306.200],
  ["M9", 214.760, 290.200], ["M9", 214.760, 298.200], ["M9", 214.760, 306.200], ["M9", 203.960, 290.200], ["M9", 203.960, 298.200], ["M9", 203.960, 306.200],
  ["M9", 290.360, 290.200], ["M9", 290.360, 298.200], ["M9", 290.360, 306.200],
  ["M9", 9.560, 330.200], ["M9", 9.560, 338.200], ["M9", 9.560, 346.200],
  ["M9", 95.960, 330.200], ["M9", 95.960, 338.200], ["M9", 95.960, 346.200], ["M9", 85.160, 330.200], ["M9", 85.160, 338.200], ["M9", 85.160, 346.200],
  ["M9", 171.560, 330.200], ["M9", 171.560, 338.200], ["M9", 171.560, 346.200],
  ["M9", 257.960, 330.200], ["M9", 257.960, 338.200], ["M9", 257.960, 346.200], ["M9", 247.160, 330.200], ["M9", 247.160, 338.200], ["M9", 247.160, 346.200],
]
sources.VSS = [
  ["M9", 58.160, 10.200], ["M9", 58.160, 18.200], ["M9", 58.160, 26.200], ["M9", 47.360, 10.200], ["M9", 47.360, 18.200], ["M9", 47.360, 26.200],
  ["M9", 133.760, 10.200], ["M9", 133.760, 18.200], ["M9", 133.760, 26.200], ["M9", 122.960, 10.200], ["M9", 122.960, 18.200], ["M9", 122.960, 26.200],
  ["M9", 209.360, 10.200], ["M9", 209.360, 18.200], ["M9", 209.360, 26.200],
  ["M9", 295.760, 10.200], ["M9", 295.760, 18.200], ["M9", 295.760, 26.200], ["M9", 284.960, 10.200], ["M9", 284.960, 18.200], ["M9", 284.960, 26.200],
  ["M9", 371.360, 10.200], ["M9", 371.360, 18.200], ["M9", 371.360, 26.200],
  ["M9", 457.760, 10.200], ["M9", 457.760, 18.200], ["M9", 457.760, 26.200], ["M9", 446.960, 10.200], ["M9", 446.960, 18.200], ["M9", 446.960, 26.200],
  ["M9", 14.960, 50.200], ["M9", 14.960, 58.200], ["M9", 14.960, 66.200], ["M9", 4.160, 50.200], ["M9", 4.160, 58.200], ["M9", 4.160, 66.200],
  ["M9", 90.560, 50.200], ["M9", 90.560, 58.200], ["M9", 90.560, 66.200],
  ["M9", 176.960, 50.200], ["M9", 176.960, 58.200], ["M9", 176.960, 66.200], ["M9", 166.160, 50.200], ["M9", 166.160, 58.200], ["M9", 166.160, 66.200],
  ["M9", 252.560, 50.200], ["M9", 252.560, 58.200], ["M9", 252.560, 66.200],
  ["M9", 338.960, 50.200], ["M9", 338.960, 58.200], ["M9", 338.960, 66.200], ["M9", 328.160, 50.200], ["M9", 328.160, 58.200], ["M9", 328.160, 66.200],
  ["M9", 414.560, 50.200], ["M9", 414.560, 58.200], ["M9", 414.560, 66.200], ["M9", 403.760, 50.200], ["M9", 403.760, 58.200], ["M9", 403.760, 66.200],
  ["M9", 58.160, 90.200], ["M9", 58.160, 98.200], ["M9", 58.160, 106.200], ["M9", 47.360, 90.200], ["M9", 47.360, 98.200], ["M9", 47.360, 106.200],
  ["M9", 133.760, 90.200], ["M9", 133.760, 98.200], ["M9", 133.760, 106.200], ["M9", 122.960, 90.200], ["M9", 122.960, 98.200], ["M9", 122.960, 106.200],
  ["M9", 209.360, 90.200], ["M9", 209.360, 98.200], ["M9", 209.360, 106.200],
  ["M9", 295.760, 90.200], ["M9", 295.760, 98.200], ["M9", 295.760, 106.200], ["M9", 284.960, 90.200], ["M9", 284.960, 98.200], ["M9", 284.960, 106.200],
  ["M9", 371.360, 90.200], ["M9", 371.360, 98.200], ["M9", 371.360, 106.200],
  ["M9", 457.760, 90.200], ["M9", 457.760, 98.200], ["M9", 457.760, 106.200], ["M9", 446.960, 90.200], ["M9", 446.960, 98.200], ["M9", 446.960, 106.200],
  ["M9", 14.960, 130.200], ["M9", 14.960, 138.200], ["M9", 14.960, 146.200], ["M9", 4.160, 130.200], ["M9", 4.160, 138.200], ["M9", 4.160, 146.200],
  ["M9", 90.560, 130.200], ["M9", 90.560, 138.200], ["M9", 90.560, 146.200],
  ["M9", 176.960, 130.200], ["M9", 176.960, 138.200], ["M9", 176.960, 146.200], ["M9", 166.160, 130.200], ["M9", 166.160, 138.200], ["M9", 166.160, 146.200],
  ["M9", 252.560, 130.200], ["M9", 252.560, 138.200], ["M9", 252.560, 146.200],
  ["M9", 338.960, 130.200], ["M9", 338.960, 138.200], ["M9", 338.960, 146.200], ["M9", 328.160, 130.200], ["M9", 328.160, 138.200], ["M9", 328.160, 146.200],
  ["M9", 414.560, 130.200], ["M9", 414.560, 138.200], ["M9", 414.560, 146.200], ["M9", 403.760, 130.200], ["M9", 403.760, 138.200], ["M9", 403.760, 146.200],
  ["M9", 58.160, 170.200], ["M9", 58.160, 178.200], ["M9", 58.160, 186.200], ["M9", 47.360, 170.200], ["M9", 47.360, 178.200], ["M9", 47.360, 186.200],
  ["M9", 133.760, 170.200], ["M9", 133.760, 178.200], ["M9", 133.760, 186.200], ["M9", 122.960, 170.200], ["M9", 122.960, 178.200], ["M9", 122.960, 186.200],
  ["M9", 209.360, 170.200], ["M9", 209.360, 178.200], ["M9", 209.360, 186.200],
  ["M9", 295.760, 170.200], ["M9", 295.760, 178.200], ["M9", 295.760, 186.200], ["M9", 284.960, 170.200], ["M9", 284.960, 178.200], ["M9", 284.960, 186.200],
  ["M9", 371.360, 170.200], ["M9", 371.360, 178.200], ["M9", 371.360, 186.200],
  ["M9", 457.760, 170.200], ["M9", 457.760, 178.200], ["M9", 457.760, 186.200], ["M9", 446.960, 170.200], ["M9", 446.960, 178.200], ["M9", 446.960, 186.200],
  ["M9", 14.960, 210.200], ["M9", 14.960, 218.200], ["M9", 14.960, 226.200], ["M9", 4.160, 210.200], ["M9", 4.160, 218.200], ["M9", 4.160, 226.200],
  ["M9", 90.560, 210.200], ["M9", 90.560, 218.200], ["M9", 90.560, 226.200],
  ["M9", 176.960, 210.200], ["M9", 176.960, 218.200], ["M9", 176.960, 226.200], ["M9", 166.160, 210.200], ["M9", 166.160, 218.200], ["M9", 166.160, 226.200],
  ["M9", 252.560, 210.200], ["M9", 252.560, 218.200], ["M9", 252.560, 226.200],
  ["M9", 58.160, 250.200], ["M9", 58.160, 258.200], ["M9", 58.160, 266.200], ["M9", 47.360, 250.200], ["M9", 47.360, 258.200], ["M9", 47.360, 266.200],
  ["M9", 133.760, 250.200], ["M9", 133.760, 258.200], ["M9", 133.760, 266.200], ["M9", 122.960, 250.200], ["M9", 122.960, 258.200], ["M9", 122.960, 266.200],
  ["M9", 209.360, 250.200], ["M9", 209.360, 258.200], ["M9", 209.360, 266.200],
  ["M9", 295.760, 250.200], ["M9", 295.760, 258.200], ["M9", 295.760, 266.200], ["M9", 284.960, 250.200], ["M9", 284.960, 258.200], ["M9", 284.960, 266.200],
  ["M9", 14.960, 290.200], ["M9", 14.960, 298.200], ["M9", 14.960, 306.200], ["M9", 4.160, 290.200], ["M9", 4.160, 298.200], ["M9", 4.160, 306.200],
  ["M9", 90.560, 290.200], ["M9", 90.560, 298.200], ["M9", 90.560, 306.200],
  ["M9", 176.960, 290.200], ["M9", 176.960, 298.200], ["M9", 176.960, 306.200], ["M9", 166.160, 290.200], ["M9", 166.160, 298.200], ["M9", 166.160, 306.200],
  ["M9", 252.560, 290.200], ["M9", 252.560, 298.200], ["M9", 252.560, 306.200],
  ["M9", 58.160, 330.200], ["M9", 58.160, 338.200], ["M9", 58.160, 346.200], ["M9", 47.360, 330.200], ["M9", 47.360, 338.200], ["M9", 47.360, 346.200],
  ["M9", 133.760, 330.200], ["M9", 133.760, 338.200], ["M9", 133.760, 346.200], ["M9", 122.960, 330.200], ["M9", 122.960, 338.200], ["M9", 122.960, 346.200],
  ["M9", 209.360, 330.200], ["M9", 209.360, 338.200], ["M9", 209.360, 346.200],
  ["M9", 295.760, 330.200], ["M9", 295.760, 338.200], ["M9", 295.760, 346.200], ["M9", 284.960, 330.200], ["M9", 284.960, 338.200], ["M9", 284.960, 346.200],
]
