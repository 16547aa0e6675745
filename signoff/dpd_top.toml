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
  ["M9", 20.360, 5.200], ["M9", 20.360, 13.200], ["M9", 20.360, 21.200],
  ["M9", 85.160, 5.200], ["M9", 85.160, 13.200], ["M9", 85.160, 21.200], ["M9", 74.360, 5.200], ["M9", 74.360, 13.200], ["M9", 74.360, 21.200],
  ["M9", 149.960, 5.200], ["M9", 149.960, 13.200], ["M9", 149.960, 21.200], ["M9", 139.160, 5.200], ["M9", 139.160, 13.200], ["M9", 139.160, 21.200],
  ["M9", 203.960, 5.200], ["M9", 203.960, 13.200], ["M9", 203.960, 21.200], ["M9", 193.160, 5.200], ["M9", 193.160, 13.200], ["M9", 193.160, 21.200],
  ["M9", 268.760, 5.200], ["M9", 268.760, 13.200], ["M9", 268.760, 21.200], ["M9", 257.960, 5.200], ["M9", 257.960, 13.200], ["M9", 257.960, 21.200],
  ["M9", 322.760, 5.200], ["M9", 322.760, 13.200], ["M9", 322.760, 21.200],
  ["M9", 387.560, 5.200], ["M9", 387.560, 13.200], ["M9", 387.560, 21.200], ["M9", 376.760, 5.200], ["M9", 376.760, 13.200], ["M9", 376.760, 21.200],
  ["M9", 438.836, 5.200], ["M9", 438.836, 13.200], ["M9", 438.836, 21.200], ["M9", 441.560, 5.200], ["M9", 441.560, 13.200], ["M9", 441.560, 21.200],
  ["M9", 52.760, 35.200], ["M9", 52.760, 43.200], ["M9", 52.760, 51.200],
  ["M9", 117.560, 35.200], ["M9", 117.560, 43.200], ["M9", 117.560, 51.200], ["M9", 106.760, 35.200], ["M9", 106.760, 43.200], ["M9", 106.760, 51.200],
  ["M9", 171.560, 35.200], ["M9", 171.560, 43.200], ["M9", 171.560, 51.200],
  ["M9", 236.360, 35.200], ["M9", 236.360, 43.200], ["M9", 236.360, 51.200], ["M9", 225.560, 35.200], ["M9", 225.560, 43.200], ["M9", 225.560, 51.200],
  ["M9", 290.360, 35.200], ["M9", 290.360, 43.200], ["M9", 290.360, 51.200],
  ["M9", 355.160, 35.200], ["M9", 355.160, 43.200], ["M9", 355.160, 51.200], ["M9", 344.360, 35.200], ["M9", 344.360, 43.200], ["M9", 344.360, 51.200],
  ["M9", 419.960, 35.200], ["M9", 419.960, 43.200], ["M9", 419.960, 51.200], ["M9", 409.160, 35.200], ["M9", 409.160, 43.200], ["M9", 409.160, 51.200],
  ["M9", 20.360, 65.200], ["M9", 20.360, 73.200], ["M9", 20.360, 81.200],
  ["M9", 85.160, 65.200], ["M9", 85.160, 73.200], ["M9", 85.160, 81.200], ["M9", 74.360, 65.200], ["M9", 74.360, 73.200], ["M9", 74.360, 81.200],
  ["M9", 149.960, 65.200], ["M9", 149.960, 73.200], ["M9", 149.960, 81.200], ["M9", 139.160, 65.200], ["M9", 139.160, 73.200], ["M9", 139.160, 81.200],
  ["M9", 203.960, 65.200], ["M9", 203.960, 73.200], ["M9", 203.960, 81.200], ["M9", 193.160, 65.200], ["M9", 193.160, 73.200], ["M9", 193.160, 81.200],
  ["M9", 268.760, 65.200], ["M9", 268.760, 73.200], ["M9", 268.760, 81.200], ["M9", 257.960, 65.200], ["M9", 257.960, 73.200], ["M9", 257.960, 81.200],
  ["M9", 322.760, 65.200], ["M9", 322.760, 73.200], ["M9", 322.760, 81.200],
  ["M9", 387.560, 65.200], ["M9", 387.560, 73.200], ["M9", 387.560, 81.200], ["M9", 376.760, 65.200], ["M9", 376.760, 73.200], ["M9", 376.760, 81.200],
  ["M9", 438.836, 65.200], ["M9", 438.836, 73.200], ["M9", 438.836, 81.200], ["M9", 441.560, 65.200], ["M9", 441.560, 73.200], ["M9", 441.560, 81.200],
  ["M9", 52.760, 95.200], ["M9", 52.760, 103.200], ["M9", 52.760, 111.200],
  ["M9", 117.560, 95.200], ["M9", 117.560, 103.200], ["M9", 117.560, 111.200], ["M9", 106.760, 95.200], ["M9", 106.760, 103.200], ["M9", 106.760, 111.200],
  ["M9", 171.560, 95.200], ["M9", 171.560, 103.200], ["M9", 171.560, 111.200],
  ["M9", 236.360, 95.200], ["M9", 236.360, 103.200], ["M9", 236.360, 111.200], ["M9", 225.560, 95.200], ["M9", 225.560, 103.200], ["M9", 225.560, 111.200],
  ["M9", 290.360, 95.200], ["M9", 290.360, 103.200], ["M9", 290.360, 111.200],
  ["M9", 355.160, 95.200], ["M9", 355.160, 103.200], ["M9", 355.160, 111.200], ["M9", 344.360, 95.200], ["M9", 344.360, 103.200], ["M9", 344.360, 111.200],
  ["M9", 419.960, 95.200], ["M9", 419.960, 103.200], ["M9", 419.960, 111.200], ["M9", 409.160, 95.200], ["M9", 409.160, 103.200], ["M9", 409.160, 111.200],
  ["M9", 20.360, 125.200], ["M9", 20.360, 133.200], ["M9", 20.360, 141.200],
  ["M9", 85.160, 125.200], ["M9", 85.160, 133.200], ["M9", 85.160, 141.200], ["M9", 74.360, 125.200], ["M9", 74.360, 133.200], ["M9", 74.360, 141.200],
  ["M9", 149.960, 125.200], ["M9", 149.960, 133.200], ["M9", 149.960, 141.200], ["M9", 139.160, 125.200], ["M9", 139.160, 133.200], ["M9", 139.160, 141.200],
  ["M9", 203.960, 125.200], ["M9", 203.960, 133.200], ["M9", 203.960, 141.200], ["M9", 193.160, 125.200], ["M9", 193.160, 133.200], ["M9", 193.160, 141.200],
  ["M9", 268.760, 125.200], ["M9", 268.760, 133.200], ["M9", 268.760, 141.200], ["M9", 257.960, 125.200], ["M9", 257.960, 133.200], ["M9", 257.960, 141.200],
  ["M9", 322.760, 125.200], ["M9", 322.760, 133.200], ["M9", 322.760, 141.200],
  ["M9", 387.560, 125.200], ["M9", 387.560, 133.200], ["M9", 387.560, 141.200], ["M9", 376.760, 125.200], ["M9", 376.760, 133.200], ["M9", 376.760, 141.200],
  ["M9", 438.836, 125.200], ["M9", 438.836, 133.200], ["M9", 438.836, 141.200], ["M9", 441.560, 125.200], ["M9", 441.560, 133.200], ["M9", 441.560, 141.200],
  ["M9", 52.760, 155.200], ["M9", 52.760, 163.200], ["M9", 52.760, 171.200],
  ["M9", 117.560, 155.200], ["M9", 117.560, 163.200], ["M9", 117.560, 171.200], ["M9", 106.760, 155.200], ["M9", 106.760, 163.200], ["M9", 106.760, 171.200],
  ["M9", 171.560, 155.200], ["M9", 171.560, 163.200], ["M9", 171.560, 171.200],
  ["M9", 236.360, 155.200], ["M9", 236.360, 163.200], ["M9", 236.360, 171.200], ["M9", 225.560, 155.200], ["M9", 225.560, 163.200], ["M9", 225.560, 171.200],
  ["M9", 290.360, 155.200], ["M9", 290.360, 163.200], ["M9", 290.360, 171.200],
  ["M9", 355.160, 155.200], ["M9", 355.160, 163.200], ["M9", 355.160, 171.200], ["M9", 344.360, 155.200], ["M9", 344.360, 163.200], ["M9", 344.360, 171.200],
  ["M9", 419.960, 155.200], ["M9", 419.960, 163.200], ["M9", 419.960, 171.200], ["M9", 409.160, 155.200], ["M9", 409.160, 163.200], ["M9", 409.160, 171.200],
  ["M9", 20.360, 185.200], ["M9", 20.360, 193.200], ["M9", 20.360, 201.200],
  ["M9", 85.160, 185.200], ["M9", 85.160, 193.200], ["M9", 85.160, 201.200], ["M9", 74.360, 185.200], ["M9", 74.360, 193.200], ["M9", 74.360, 201.200],
  ["M9", 149.960, 185.200], ["M9", 149.960, 193.200], ["M9", 149.960, 201.200], ["M9", 139.160, 185.200], ["M9", 139.160, 193.200], ["M9", 139.160, 201.200],
  ["M9", 203.960, 185.200], ["M9", 203.960, 193.200], ["M9", 203.960, 201.200], ["M9", 193.160, 185.200], ["M9", 193.160, 193.200], ["M9", 193.160, 201.200],
  ["M9", 268.760, 185.200], ["M9", 268.760, 193.200], ["M9", 268.760, 201.200], ["M9", 257.960, 185.200], ["M9", 257.960, 193.200], ["M9", 257.960, 201.200],
  ["M9", 322.760, 185.200], ["M9", 322.760, 193.200], ["M9", 322.760, 201.200],
  ["M9", 387.560, 185.200], ["M9", 387.560, 193.200], ["M9", 387.560, 201.200], ["M9", 376.760, 185.200], ["M9", 376.760, 193.200], ["M9", 376.760, 201.200],
  ["M9", 438.836, 171.681], ["M9", 438.836, 171.681], ["M9", 438.836, 171.681], ["M9", 441.560, 185.200], ["M9", 441.560, 193.200], ["M9", 441.560, 201.200],
  ["M9", 52.760, 215.200], ["M9", 52.760, 223.200], ["M9", 52.760, 231.200],
  ["M9", 117.560, 215.200], ["M9", 117.560, 223.200], ["M9", 117.560, 231.200], ["M9", 106.760, 215.200], ["M9", 106.760, 223.200], ["M9", 106.760, 231.200],
  ["M9", 171.560, 215.200], ["M9", 171.560, 223.200], ["M9", 171.560, 231.200],
  ["M9", 236.360, 215.200], ["M9", 236.360, 223.200], ["M9", 236.360, 231.200], ["M9", 225.560, 215.200], ["M9", 225.560, 223.200], ["M9", 225.560, 231.200],
  ["M9", 290.360, 215.200], ["M9", 290.360, 223.200], ["M9", 290.360, 231.200],
  ["M9", 20.360, 245.200], ["M9", 20.360, 253.200], ["M9", 20.360, 261.200],
  ["M9", 85.160, 245.200], ["M9", 85.160, 253.200], ["M9", 85.160, 261.200], ["M9", 74.360, 245.200], ["M9", 74.360, 253.200], ["M9", 74.360, 261.200],
  ["M9", 149.960, 245.200], ["M9", 149.960, 253.200], ["M9", 149.960, 261.200], ["M9", 139.160, 245.200], ["M9", 139.160, 253.200], ["M9", 139.160, 261.200],
  ["M9", 203.960, 245.200], ["M9", 203.960, 253.200], ["M9", 203.960, 261.200], ["M9", 193.160, 245.200], ["M9", 193.160, 253.200], ["M9", 193.160, 261.200],
  ["M9", 268.760, 245.200], ["M9", 268.760, 253.200], ["M9", 268.760, 261.200], ["M9", 257.960, 245.200], ["M9", 257.960, 253.200], ["M9", 257.960, 261.200],
  ["M9", 52.760, 275.200], ["M9", 52.760, 283.200], ["M9", 52.760, 291.200],
  ["M9", 117.560, 275.200], ["M9", 117.560, 283.200], ["M9", 117.560, 291.200], ["M9", 106.760, 275.200], ["M9", 106.760, 283.200], ["M9", 106.760, 291.200],
  ["M9", 171.560, 275.200], ["M9", 171.560, 283.200], ["M9", 171.560, 291.200],
  ["M9", 236.360, 275.200], ["M9", 236.360, 283.200], ["M9", 236.360, 291.200], ["M9", 225.560, 275.200], ["M9", 225.560, 283.200], ["M9", 225.560, 291.200],
  ["M9", 290.360, 275.200], ["M9", 290.360, 283.200], ["M9", 290.360, 291.200],
  ["M9", 20.360, 305.200], ["M9", 20.360, 313.200], ["M9", 20.360, 321.200],
  ["M9", 85.160, 305.200], ["M9", 85.160, 313.200], ["M9", 85.160, 321.200], ["M9", 74.360, 305.200], ["M9", 74.360, 313.200], ["M9", 74.360, 321.200],
  ["M9", 149.960, 305.200], ["M9", 149.960, 313.200], ["M9", 149.960, 321.200], ["M9", 139.160, 305.200], ["M9", 139.160, 313.200], ["M9", 139.160, 321.200],
  ["M9", 203.960, 305.200], ["M9", 203.960, 313.200], ["M9", 203.960, 321.200], ["M9", 193.160, 305.200], ["M9", 193.160, 313.200], ["M9", 193.160, 321.200],
  ["M9", 268.760, 305.200], ["M9", 268.760, 313.200], ["M9", 268.760, 321.200], ["M9", 257.960, 305.200], ["M9", 257.960, 313.200], ["M9", 257.960, 321.200],
  ["M9", 52.760, 335.200], ["M9", 52.760, 343.200], ["M9", 52.760, 351.200],
  ["M9", 117.560, 335.200], ["M9", 117.560, 343.200], ["M9", 117.560, 351.200], ["M9", 106.760, 335.200], ["M9", 106.760, 343.200], ["M9", 106.760, 351.200],
  ["M9", 171.560, 335.200], ["M9", 171.560, 343.200], ["M9", 171.560, 351.200],
  ["M9", 236.360, 335.200], ["M9", 236.360, 343.200], ["M9", 236.360, 351.200], ["M9", 225.560, 335.200], ["M9", 225.560, 343.200], ["M9", 225.560, 351.200],
  ["M9", 290.360, 335.200], ["M9", 290.360, 343.200], ["M9", 290.360, 351.200],
]
sources.VSS = [
  ["M9", 58.160, 5.200], ["M9", 58.160, 13.200], ["M9", 58.160, 21.200], ["M9", 47.360, 5.200], ["M9", 47.360, 13.200], ["M9", 47.360, 21.200],
  ["M9", 112.160, 5.200], ["M9", 112.160, 13.200], ["M9", 112.160, 21.200],
  ["M9", 176.960, 5.200], ["M9", 176.960, 13.200], ["M9", 176.960, 21.200], ["M9", 166.160, 5.200], ["M9", 166.160, 13.200], ["M9", 166.160, 21.200],
  ["M9", 230.960, 5.200], ["M9", 230.960, 13.200], ["M9", 230.960, 21.200],
  ["M9", 295.760, 5.200], ["M9", 295.760, 13.200], ["M9", 295.760, 21.200], ["M9", 284.960, 5.200], ["M9", 284.960, 13.200], ["M9", 284.960, 21.200],
  ["M9", 360.560, 5.200], ["M9", 360.560, 13.200], ["M9", 360.560, 21.200], ["M9", 349.760, 5.200], ["M9", 349.760, 13.200], ["M9", 349.760, 21.200],
  ["M9", 414.560, 5.200], ["M9", 414.560, 13.200], ["M9", 414.560, 21.200], ["M9", 403.760, 5.200], ["M9", 403.760, 13.200], ["M9", 403.760, 21.200],
  ["M9", 25.760, 35.200], ["M9", 25.760, 43.200], ["M9", 25.760, 51.200], ["M9", 14.960, 35.200], ["M9", 14.960, 43.200], ["M9", 14.960, 51.200],
  ["M9", 90.560, 35.200], ["M9", 90.560, 43.200], ["M9", 90.560, 51.200], ["M9", 79.760, 35.200], ["M9", 79.760, 43.200], ["M9", 79.760, 51.200],
  ["M9", 144.560, 35.200], ["M9", 144.560, 43.200], ["M9", 144.560, 51.200], ["M9", 133.760, 35.200], ["M9", 133.760, 43.200], ["M9", 133.760, 51.200],
  ["M9", 209.360, 35.200], ["M9", 209.360, 43.200], ["M9", 209.360, 51.200], ["M9", 198.560, 35.200], ["M9", 198.560, 43.200], ["M9", 198.560, 51.200],
  ["M9", 263.360, 35.200], ["M9", 263.360, 43.200], ["M9", 263.360, 51.200], ["M9", 252.560, 35.200], ["M9", 252.560, 43.200], ["M9", 252.560, 51.200],
  ["M9", 328.160, 35.200], ["M9", 328.160, 43.200], ["M9", 328.160, 51.200], ["M9", 317.360, 35.200], ["M9", 317.360, 43.200], ["M9", 317.360, 51.200],
  ["M9", 382.160, 35.200], ["M9", 382.160, 43.200], ["M9", 382.160, 51.200],
  ["M9", 446.960, 35.200], ["M9", 446.960, 43.200], ["M9", 446.960, 51.200], ["M9", 436.160, 35.200], ["M9", 436.160, 43.200], ["M9", 436.160, 51.200],
  ["M9", 58.160, 65.200], ["M9", 58.160, 73.200], ["M9", 58.160, 81.200], ["M9", 47.360, 65.200], ["M9", 47.360, 73.200], ["M9", 47.360, 81.200],
  ["M9", 112.160, 65.200], ["M9", 112.160, 73.200], ["M9", 112.160, 81.200],
  ["M9", 176.960, 65.200], ["M9", 176.960, 73.200], ["M9", 176.960, 81.200], ["M9", 166.160, 65.200], ["M9", 166.160, 73.200], ["M9", 166.160, 81.200],
  ["M9", 230.960, 65.200], ["M9", 230.960, 73.200], ["M9", 230.960, 81.200],
  ["M9", 295.760, 65.200], ["M9", 295.760, 73.200], ["M9", 295.760, 81.200], ["M9", 284.960, 65.200], ["M9", 284.960, 73.200], ["M9", 284.960, 81.200],
  ["M9", 360.560, 65.200], ["M9", 360.560, 73.200], ["M9", 360.560, 81.200], ["M9", 349.760, 65.200], ["M9", 349.760, 73.200], ["M9", 349.760, 81.200],
  ["M9", 414.560, 65.200], ["M9", 414.560, 73.200], ["M9", 414.560, 81.200], ["M9", 403.760, 65.200], ["M9", 403.760, 73.200], ["M9", 403.760, 81.200],
  ["M9", 25.760, 95.200], ["M9", 25.760, 103.200], ["M9", 25.760, 111.200], ["M9", 14.960, 95.200], ["M9", 14.960, 103.200], ["M9", 14.960, 111.200],
  ["M9", 90.560, 95.200], ["M9", 90.560, 103.200], ["M9", 90.560, 111.200], ["M9", 79.760, 95.200], ["M9", 79.760, 103.200], ["M9", 79.760, 111.200],
  ["M9", 144.560, 95.200], ["M9", 144.560, 103.200], ["M9", 144.560, 111.200], ["M9", 133.760, 95.200], ["M9", 133.760, 103.200], ["M9", 133.760, 111.200],
  ["M9", 209.360, 95.200], ["M9", 209.360, 103.200], ["M9", 209.360, 111.200], ["M9", 198.560, 95.200], ["M9", 198.560, 103.200], ["M9", 198.560, 111.200],
  ["M9", 263.360, 95.200], ["M9", 263.360, 103.200], ["M9", 263.360, 111.200], ["M9", 252.560, 95.200], ["M9", 252.560, 103.200], ["M9", 252.560, 111.200],
  ["M9", 328.160, 95.200], ["M9", 328.160, 103.200], ["M9", 328.160, 111.200], ["M9", 317.360, 95.200], ["M9", 317.360, 103.200], ["M9", 317.360, 111.200],
  ["M9", 382.160, 95.200], ["M9", 382.160, 103.200], ["M9", 382.160, 111.200],
  ["M9", 446.960, 95.200], ["M9", 446.960, 103.200], ["M9", 446.960, 111.200], ["M9", 436.160, 95.200], ["M9", 436.160, 103.200], ["M9", 436.160, 111.200],
  ["M9", 58.160, 125.200], ["M9", 58.160, 133.200], ["M9", 58.160, 141.200], ["M9", 47.360, 125.200], ["M9", 47.360, 133.200], ["M9", 47.360, 141.200],
  ["M9", 112.160, 125.200], ["M9", 112.160, 133.200], ["M9", 112.160, 141.200],
  ["M9", 176.960, 125.200], ["M9", 176.960, 133.200], ["M9", 176.960, 141.200], ["M9", 166.160, 125.200], ["M9", 166.160, 133.200], ["M9", 166.160, 141.200],
  ["M9", 230.960, 125.200], ["M9", 230.960, 133.200], ["M9", 230.960, 141.200],
  ["M9", 295.760, 125.200], ["M9", 295.760, 133.200], ["M9", 295.760, 141.200], ["M9", 284.960, 125.200], ["M9", 284.960, 133.200], ["M9", 284.960, 141.200],
  ["M9", 360.560, 125.200], ["M9", 360.560, 133.200], ["M9", 360.560, 141.200], ["M9", 349.760, 125.200], ["M9", 349.760, 133.200], ["M9", 349.760, 141.200],
  ["M9", 414.560, 125.200], ["M9", 414.560, 133.200], ["M9", 414.560, 141.200], ["M9", 403.760, 125.200], ["M9", 403.760, 133.200], ["M9", 403.760, 141.200],
  ["M9", 25.760, 155.200], ["M9", 25.760, 163.200], ["M9", 25.760, 171.200], ["M9", 14.960, 155.200], ["M9", 14.960, 163.200], ["M9", 14.960, 171.200],
  ["M9", 90.560, 155.200], ["M9", 90.560, 163.200], ["M9", 90.560, 171.200], ["M9", 79.760, 155.200], ["M9", 79.760, 163.200], ["M9", 79.760, 171.200],
  ["M9", 144.560, 155.200], ["M9", 144.560, 163.200], ["M9", 144.560, 171.200], ["M9", 133.760, 155.200], ["M9", 133.760, 163.200], ["M9", 133.760, 171.200],
  ["M9", 209.360, 155.200], ["M9", 209.360, 163.200], ["M9", 209.360, 171.200], ["M9", 198.560, 155.200], ["M9", 198.560, 163.200], ["M9", 198.560, 171.200],
  ["M9", 263.360, 155.200], ["M9", 263.360, 163.200], ["M9", 263.360, 171.200], ["M9", 252.560, 155.200], ["M9", 252.560, 163.200], ["M9", 252.560, 171.200],
  ["M9", 328.160, 155.200], ["M9", 328.160, 163.200], ["M9", 328.160, 171.200], ["M9", 317.360, 155.200], ["M9", 317.360, 163.200], ["M9", 317.360, 171.200],
  ["M9", 382.160, 155.200], ["M9", 382.160, 163.200], ["M9", 382.160, 171.200],
  ["M9", 446.960, 155.200], ["M9", 446.960, 163.200], ["M9", 446.960, 171.200], ["M9", 436.160, 155.200], ["M9", 436.160, 163.200], ["M9", 436.160, 171.200],
  ["M9", 58.160, 185.200], ["M9", 58.160, 193.200], ["M9", 58.160, 201.200], ["M9", 47.360, 185.200], ["M9", 47.360, 193.200], ["M9", 47.360, 201.200],
  ["M9", 112.160, 185.200], ["M9", 112.160, 193.200], ["M9", 112.160, 201.200],
  ["M9", 176.960, 185.200], ["M9", 176.960, 193.200], ["M9", 176.960, 201.200], ["M9", 166.160, 185.200], ["M9", 166.160, 193.200], ["M9", 166.160, 201.200],
  ["M9", 230.960, 185.200], ["M9", 230.960, 193.200], ["M9", 230.960, 201.200],
  ["M9", 295.760, 185.200], ["M9", 295.760, 193.200], ["M9", 295.760, 201.200], ["M9", 284.960, 185.200], ["M9", 284.960, 193.200], ["M9", 284.960, 201.200],
  ["M9", 360.560, 185.200], ["M9", 360.560, 193.200], ["M9", 360.560, 201.200], ["M9", 349.760, 185.200], ["M9", 349.760, 193.200], ["M9", 349.760, 201.200],
  ["M9", 414.560, 185.200], ["M9", 414.560, 193.200], ["M9", 414.560, 201.200], ["M9", 403.760, 185.200], ["M9", 403.760, 193.200], ["M9", 403.760, 201.200],
  ["M9", 25.760, 215.200], ["M9", 25.760, 223.200], ["M9", 25.760, 231.200], ["M9", 14.960, 215.200], ["M9", 14.960, 223.200], ["M9", 14.960, 231.200],
  ["M9", 90.560, 215.200], ["M9", 90.560, 223.200], ["M9", 90.560, 231.200], ["M9", 79.760, 215.200], ["M9", 79.760, 223.200], ["M9", 79.760, 231.200],
  ["M9", 144.560, 215.200], ["M9", 144.560, 223.200], ["M9", 144.560, 231.200], ["M9", 133.760, 215.200], ["M9", 133.760, 223.200], ["M9", 133.760, 231.200],
  ["M9", 209.360, 215.200], ["M9", 209.360, 223.200], ["M9", 209.360, 231.200], ["M9", 198.560, 215.200], ["M9", 198.560, 223.200], ["M9", 198.560, 231.200],
  ["M9", 263.360, 215.200], ["M9", 263.360, 223.200], ["M9", 263.360, 231.200], ["M9", 252.560, 215.200], ["M9", 252.560, 223.200], ["M9", 252.560, 231.200],
  ["M9", 58.160, 245.200], ["M9", 58.160, 253.200], ["M9", 58.160, 261.200], ["M9", 47.360, 245.200], ["M9", 47.360, 253.200], ["M9", 47.360, 261.200],
  ["M9", 112.160, 245.200], ["M9", 112.160, 253.200], ["M9", 112.160, 261.200],
  ["M9", 176.960, 245.200], ["M9", 176.960, 253.200], ["M9", 176.960, 261.200], ["M9", 166.160, 245.200], ["M9", 166.160, 253.200], ["M9", 166.160, 261.200],
  ["M9", 230.960, 245.200], ["M9", 230.960, 253.200], ["M9", 230.960, 261.200],
  ["M9", 295.760, 245.200], ["M9", 295.760, 253.200], ["M9", 295.760, 261.200], ["M9", 284.960, 245.200], ["M9", 284.960, 253.200], ["M9", 284.960, 261.200],
  ["M9", 25.760, 275.200], ["M9", 25.760, 283.200], ["M9", 25.760, 291.200], ["M9", 14.960, 275.200], ["M9", 14.960, 283.200], ["M9", 14.960, 291.200],
  ["M9", 90.560, 275.200], ["M9", 90.560, 283.200], ["M9", 90.560, 291.200], ["M9", 79.760, 275.200], ["M9", 79.760, 283.200], ["M9", 79.760, 291.200],
  ["M9", 144.560, 275.200], ["M9", 144.560, 283.200], ["M9", 144.560, 291.200], ["M9", 133.760, 275.200], ["M9", 133.760, 283.200], ["M9", 133.760, 291.200],
  ["M9", 209.360, 275.200], ["M9", 209.360, 283.200], ["M9", 209.360, 291.200], ["M9", 198.560, 275.200], ["M9", 198.560, 283.200], ["M9", 198.560, 291.200],
  ["M9", 263.360, 275.200], ["M9", 263.360, 283.200], ["M9", 263.360, 291.200], ["M9", 252.560, 275.200], ["M9", 252.560, 283.200], ["M9", 252.560, 291.200],
  ["M9", 58.160, 305.200], ["M9", 58.160, 313.200], ["M9", 58.160, 321.200], ["M9", 47.360, 305.200], ["M9", 47.360, 313.200], ["M9", 47.360, 321.200],
  ["M9", 112.160, 305.200], ["M9", 112.160, 313.200], ["M9", 112.160, 321.200],
  ["M9", 176.960, 305.200], ["M9", 176.960, 313.200], ["M9", 176.960, 321.200], ["M9", 166.160, 305.200], ["M9", 166.160, 313.200], ["M9", 166.160, 321.200],
  ["M9", 230.960, 305.200], ["M9", 230.960, 313.200], ["M9", 230.960, 321.200],
  ["M9", 295.760, 305.200], ["M9", 295.760, 313.200], ["M9", 295.760, 321.200], ["M9", 284.960, 305.200], ["M9", 284.960, 313.200], ["M9", 284.960, 321.200],
  ["M9", 25.760, 335.200], ["M9", 25.760, 343.200], ["M9", 25.760, 351.200], ["M9", 14.960, 335.200], ["M9", 14.960, 343.200], ["M9", 14.960, 351.200],
  ["M9", 90.560, 335.200], ["M9", 90.560, 343.200], ["M9", 90.560, 351.200], ["M9", 79.760, 335.200], ["M9", 79.760, 343.200], ["M9", 79.760, 351.200],
  ["M9", 144.560, 335.200], ["M9", 144.560, 343.200], ["M9", 144.560, 351.200], ["M9", 133.760, 335.200], ["M9", 133.760, 343.200], ["M9", 133.760, 351.200],
  ["M9", 209.360, 335.200], ["M9", 209.360, 343.200], ["M9", 209.360, 351.200], ["M9", 198.560, 335.200], ["M9", 198.560, 343.200], ["M9", 198.560, 351.200],
  ["M9", 263.360, 335.200], ["M9", 263.360, 343.200], ["M9", 263.360, 351.200], ["M9", 252.560, 335.200], ["M9", 252.560, 343.200], ["M9", 252.560, 351.200],
]
