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
  ["M9", 23.580, 5.620], ["M9", 23.580, 13.620], ["M9", 23.580, 21.620], ["M9", 12.780, 5.620], ["M9", 12.780, 13.620], ["M9", 12.780, 21.620],
  ["M9", 77.580, 5.620], ["M9", 77.580, 13.620], ["M9", 77.580, 21.620],
  ["M9", 142.380, 5.620], ["M9", 142.380, 13.620], ["M9", 142.380, 21.620], ["M9", 131.580, 5.620], ["M9", 131.580, 13.620], ["M9", 131.580, 21.620],
  ["M9", 196.380, 5.620], ["M9", 196.380, 13.620], ["M9", 196.380, 21.620],
  ["M9", 261.180, 5.620], ["M9", 261.180, 13.620], ["M9", 261.180, 21.620], ["M9", 250.380, 5.620], ["M9", 250.380, 13.620], ["M9", 250.380, 21.620],
  ["M9", 325.980, 5.620], ["M9", 325.980, 13.620], ["M9", 325.980, 21.620], ["M9", 315.180, 5.620], ["M9", 315.180, 13.620], ["M9", 315.180, 21.620],
  ["M9", 379.980, 5.620], ["M9", 379.980, 13.620], ["M9", 379.980, 21.620], ["M9", 369.180, 5.620], ["M9", 369.180, 13.620], ["M9", 369.180, 21.620],
  ["M9", 55.980, 35.620], ["M9", 55.980, 43.620], ["M9", 55.980, 51.620], ["M9", 45.180, 35.620], ["M9", 45.180, 43.620], ["M9", 45.180, 51.620],
  ["M9", 109.980, 35.620], ["M9", 109.980, 43.620], ["M9", 109.980, 51.620], ["M9", 99.180, 35.620], ["M9", 99.180, 43.620], ["M9", 99.180, 51.620],
  ["M9", 174.780, 35.620], ["M9", 174.780, 43.620], ["M9", 174.780, 51.620], ["M9", 163.980, 35.620], ["M9", 163.980, 43.620], ["M9", 163.980, 51.620],
  ["M9", 228.780, 35.620], ["M9", 228.780, 43.620], ["M9", 228.780, 51.620],
  ["M9", 293.580, 35.620], ["M9", 293.580, 43.620], ["M9", 293.580, 51.620], ["M9", 282.780, 35.620], ["M9", 282.780, 43.620], ["M9", 282.780, 51.620],
  ["M9", 347.580, 35.620], ["M9", 347.580, 43.620], ["M9", 347.580, 51.620],
  ["M9", 412.380, 35.620], ["M9", 412.380, 43.620], ["M9", 412.380, 51.620], ["M9", 401.580, 35.620], ["M9", 401.580, 43.620], ["M9", 401.580, 51.620],
  ["M9", 23.580, 65.620], ["M9", 23.580, 73.620], ["M9", 23.580, 81.620], ["M9", 12.780, 65.620], ["M9", 12.780, 73.620], ["M9", 12.780, 81.620],
  ["M9", 77.580, 65.620], ["M9", 77.580, 73.620], ["M9", 77.580, 81.620],
  ["M9", 142.380, 65.620], ["M9", 142.380, 73.620], ["M9", 142.380, 81.620], ["M9", 131.580, 65.620], ["M9", 131.580, 73.620], ["M9", 131.580, 81.620],
  ["M9", 196.380, 65.620], ["M9", 196.380, 73.620], ["M9", 196.380, 81.620],
  ["M9", 261.180, 65.620], ["M9", 261.180, 73.620], ["M9", 261.180, 81.620], ["M9", 250.380, 65.620], ["M9", 250.380, 73.620], ["M9", 250.380, 81.620],
  ["M9", 325.980, 65.620], ["M9", 325.980, 73.620], ["M9", 325.980, 81.620], ["M9", 315.180, 65.620], ["M9", 315.180, 73.620], ["M9", 315.180, 81.620],
  ["M9", 379.980, 65.620], ["M9", 379.980, 73.620], ["M9", 379.980, 81.620], ["M9", 369.180, 65.620], ["M9", 369.180, 73.620], ["M9", 369.180, 81.620],
  ["M9", 55.980, 95.620], ["M9", 55.980, 103.620], ["M9", 55.980, 111.620], ["M9", 45.180, 95.620], ["M9", 45.180, 103.620], ["M9", 45.180, 111.620],
  ["M9", 109.980, 95.620], ["M9", 109.980, 103.620], ["M9", 109.980, 111.620], ["M9", 99.180, 95.620], ["M9", 99.180, 103.620], ["M9", 99.180, 111.620],
  ["M9", 174.780, 95.620], ["M9", 174.780, 103.620], ["M9", 174.780, 111.620], ["M9", 163.980, 95.620], ["M9", 163.980, 103.620], ["M9", 163.980, 111.620],
  ["M9", 228.780, 95.620], ["M9", 228.780, 103.620], ["M9", 228.780, 111.620],
  ["M9", 293.580, 95.620], ["M9", 293.580, 103.620], ["M9", 293.580, 111.620], ["M9", 282.780, 95.620], ["M9", 282.780, 103.620], ["M9", 282.780, 111.620],
  ["M9", 347.580, 95.620], ["M9", 347.580, 103.620], ["M9", 347.580, 111.620],
  ["M9", 412.380, 95.620], ["M9", 412.380, 103.620], ["M9", 412.380, 111.620], ["M9", 401.580, 95.620], ["M9", 401.580, 103.620], ["M9", 401.580, 111.620],
  ["M9", 23.580, 125.620], ["M9", 23.580, 133.620], ["M9", 23.580, 141.620], ["M9", 12.780, 125.620], ["M9", 12.780, 133.620], ["M9", 12.780, 141.620],
  ["M9", 77.580, 125.620], ["M9", 77.580, 133.620], ["M9", 77.580, 141.620],
  ["M9", 142.380, 125.620], ["M9", 142.380, 133.620], ["M9", 142.380, 141.620], ["M9", 131.580, 125.620], ["M9", 131.580, 133.620], ["M9", 131.580, 141.620],
  ["M9", 196.380, 125.620], ["M9", 196.380, 133.620], ["M9", 196.380, 141.620],
  ["M9", 261.180, 125.620], ["M9", 261.180, 133.620], ["M9", 261.180, 141.620], ["M9", 250.380, 125.620], ["M9", 250.380, 133.620], ["M9", 250.380, 141.620],
  ["M9", 325.980, 125.620], ["M9", 325.980, 133.620], ["M9", 325.980, 141.620], ["M9", 315.180, 125.620], ["M9", 315.180, 133.620], ["M9", 315.180, 141.620],
  ["M9", 379.980, 125.620], ["M9", 379.980, 133.620], ["M9", 379.980, 141.620], ["M9", 369.180, 125.620], ["M9", 369.180, 133.620], ["M9", 369.180, 141.620],
  ["M9", 55.980, 155.620], ["M9", 55.980, 163.620], ["M9", 55.980, 171.620], ["M9", 45.180, 155.620], ["M9", 45.180, 163.620], ["M9", 45.180, 171.620],
  ["M9", 109.980, 155.620], ["M9", 109.980, 163.620], ["M9", 109.980, 171.620], ["M9", 99.180, 155.620], ["M9", 99.180, 163.620], ["M9", 99.180, 171.620],
  ["M9", 174.780, 155.620], ["M9", 174.780, 163.620], ["M9", 174.780, 171.620], ["M9", 163.980, 155.620], ["M9", 163.980, 163.620], ["M9", 163.980, 171.620],
  ["M9", 228.780, 155.620], ["M9", 228.780, 163.620], ["M9", 228.780, 171.620],
  ["M9", 293.580, 155.620], ["M9", 293.580, 163.620], ["M9", 293.580, 171.620], ["M9", 282.780, 155.620], ["M9", 282.780, 163.620], ["M9", 282.780, 171.620],
  ["M9", 347.580, 155.620], ["M9", 347.580, 163.620], ["M9", 347.580, 171.620],
  ["M9", 412.380, 155.620], ["M9", 412.380, 163.620], ["M9", 412.380, 171.620], ["M9", 401.580, 155.620], ["M9", 401.580, 163.620], ["M9", 401.580, 171.620],
  ["M9", 23.580, 185.620], ["M9", 23.580, 193.620], ["M9", 23.580, 201.620], ["M9", 12.780, 185.620], ["M9", 12.780, 193.620], ["M9", 12.780, 201.620],
  ["M9", 77.580, 185.620], ["M9", 77.580, 193.620], ["M9", 77.580, 201.620],
  ["M9", 142.380, 185.620], ["M9", 142.380, 193.620], ["M9", 142.380, 201.620], ["M9", 131.580, 185.620], ["M9", 131.580, 193.620], ["M9", 131.580, 201.620],
  ["M9", 196.380, 185.620], ["M9", 196.380, 193.620], ["M9", 196.380, 201.620],
  ["M9", 261.180, 185.620], ["M9", 261.180, 193.620], ["M9", 261.180, 201.620], ["M9", 250.380, 185.620], ["M9", 250.380, 193.620], ["M9", 250.380, 201.620],
  ["M9", 55.980, 215.620], ["M9", 55.980, 223.620], ["M9", 55.980, 231.620], ["M9", 45.180, 215.620], ["M9", 45.180, 223.620], ["M9", 45.180, 231.620],
  ["M9", 109.980, 215.620], ["M9", 109.980, 223.620], ["M9", 109.980, 231.620], ["M9", 99.180, 215.620], ["M9", 99.180, 223.620], ["M9", 99.180, 231.620],
  ["M9", 174.780, 215.620], ["M9", 174.780, 223.620], ["M9", 174.780, 231.620], ["M9", 163.980, 215.620], ["M9", 163.980, 223.620], ["M9", 163.980, 231.620],
  ["M9", 228.780, 215.620], ["M9", 228.780, 223.620], ["M9", 228.780, 231.620],
  ["M9", 23.580, 245.620], ["M9", 23.580, 253.620], ["M9", 23.580, 261.620], ["M9", 12.780, 245.620], ["M9", 12.780, 253.620], ["M9", 12.780, 261.620],
  ["M9", 77.580, 245.620], ["M9", 77.580, 253.620], ["M9", 77.580, 261.620],
  ["M9", 142.380, 245.620], ["M9", 142.380, 253.620], ["M9", 142.380, 261.620], ["M9", 131.580, 245.620], ["M9", 131.580, 253.620], ["M9", 131.580, 261.620],
  ["M9", 196.380, 245.620], ["M9", 196.380, 253.620], ["M9", 196.380, 261.620],
  ["M9", 261.180, 245.620], ["M9", 261.180, 253.620], ["M9", 261.180, 261.620], ["M9", 250.380, 245.620], ["M9", 250.380, 253.620], ["M9", 250.380, 261.620],
  ["M9", 55.980, 275.620], ["M9", 55.980, 283.620], ["M9", 55.980, 291.620], ["M9", 45.180, 275.620], ["M9", 45.180, 283.620], ["M9", 45.180, 291.620],
  ["M9", 109.980, 275.620], ["M9", 109.980, 283.620], ["M9", 109.980, 291.620], ["M9", 99.180, 275.620], ["M9", 99.180, 283.620], ["M9", 99.180, 291.620],
  ["M9", 174.780, 275.620], ["M9", 174.780, 283.620], ["M9", 174.780, 291.620], ["M9", 163.980, 275.620], ["M9", 163.980, 283.620], ["M9", 163.980, 291.620],
  ["M9", 228.780, 275.620], ["M9", 228.780, 283.620], ["M9", 228.780, 291.620],
  ["M9", 23.580, 305.620], ["M9", 23.580, 313.620], ["M9", 23.580, 321.620], ["M9", 12.780, 305.620], ["M9", 12.780, 313.620], ["M9", 12.780, 321.620],
  ["M9", 77.580, 305.620], ["M9", 77.580, 313.620], ["M9", 77.580, 321.620],
  ["M9", 142.380, 305.620], ["M9", 142.380, 313.620], ["M9", 142.380, 321.620], ["M9", 131.580, 305.620], ["M9", 131.580, 313.620], ["M9", 131.580, 321.620],
  ["M9", 196.380, 305.620], ["M9", 196.380, 313.620], ["M9", 196.380, 321.620],
  ["M9", 261.180, 305.620], ["M9", 261.180, 313.620], ["M9", 261.180, 321.620], ["M9", 250.380, 305.620], ["M9", 250.380, 313.620], ["M9", 250.380, 321.620],
]
sources.VSS = [
  ["M9", 50.580, 5.620], ["M9", 50.580, 13.620], ["M9", 50.580, 21.620], ["M9", 39.780, 5.620], ["M9", 39.780, 13.620], ["M9", 39.780, 21.620],
  ["M9", 115.380, 5.620], ["M9", 115.380, 13.620], ["M9", 115.380, 21.620], ["M9", 104.580, 5.620], ["M9", 104.580, 13.620], ["M9", 104.580, 21.620],
  ["M9", 169.380, 5.620], ["M9", 169.380, 13.620], ["M9", 169.380, 21.620], ["M9", 158.580, 5.620], ["M9", 158.580, 13.620], ["M9", 158.580, 21.620],
  ["M9", 234.180, 5.620], ["M9", 234.180, 13.620], ["M9", 234.180, 21.620], ["M9", 223.380, 5.620], ["M9", 223.380, 13.620], ["M9", 223.380, 21.620],
  ["M9", 288.180, 5.620], ["M9", 288.180, 13.620], ["M9", 288.180, 21.620],
  ["M9", 352.980, 5.620], ["M9", 352.980, 13.620], ["M9", 352.980, 21.620], ["M9", 342.180, 5.620], ["M9", 342.180, 13.620], ["M9", 342.180, 21.620],
  ["M9", 406.980, 5.620], ["M9", 406.980, 13.620], ["M9", 406.980, 21.620],
  ["M9", 18.180, 35.620], ["M9", 18.180, 43.620], ["M9", 18.180, 51.620],
  ["M9", 82.980, 35.620], ["M9", 82.980, 43.620], ["M9", 82.980, 51.620], ["M9", 72.180, 35.620], ["M9", 72.180, 43.620], ["M9", 72.180, 51.620],
  ["M9", 136.980, 35.620], ["M9", 136.980, 43.620], ["M9", 136.980, 51.620],
  ["M9", 201.780, 35.620], ["M9", 201.780, 43.620], ["M9", 201.780, 51.620], ["M9", 190.980, 35.620], ["M9", 190.980, 43.620], ["M9", 190.980, 51.620],
  ["M9", 266.580, 35.620], ["M9", 266.580, 43.620], ["M9", 266.580, 51.620], ["M9", 255.780, 35.620], ["M9", 255.780, 43.620], ["M9", 255.780, 51.620],
  ["M9", 320.580, 35.620], ["M9", 320.580, 43.620], ["M9", 320.580, 51.620], ["M9", 309.780, 35.620], ["M9", 309.780, 43.620], ["M9", 309.780, 51.620],
  ["M9", 385.380, 35.620], ["M9", 385.380, 43.620], ["M9", 385.380, 51.620], ["M9", 374.580, 35.620], ["M9", 374.580, 43.620], ["M9", 374.580, 51.620],
  ["M9", 50.580, 65.620], ["M9", 50.580, 73.620], ["M9", 50.580, 81.620], ["M9", 39.780, 65.620], ["M9", 39.780, 73.620], ["M9", 39.780, 81.620],
  ["M9", 115.380, 65.620], ["M9", 115.380, 73.620], ["M9", 115.380, 81.620], ["M9", 104.580, 65.620], ["M9", 104.580, 73.620], ["M9", 104.580, 81.620],
  ["M9", 169.380, 65.620], ["M9", 169.380, 73.620], ["M9", 169.380, 81.620], ["M9", 158.580, 65.620], ["M9", 158.580, 73.620], ["M9", 158.580, 81.620],
  ["M9", 234.180, 65.620], ["M9", 234.180, 73.620], ["M9", 234.180, 81.620], ["M9", 223.380, 65.620], ["M9", 223.380, 73.620], ["M9", 223.380, 81.620],
  ["M9", 288.180, 65.620], ["M9", 288.180, 73.620], ["M9", 288.180, 81.620],
  ["M9", 352.980, 65.620], ["M9", 352.980, 73.620], ["M9", 352.980, 81.620], ["M9", 342.180, 65.620], ["M9", 342.180, 73.620], ["M9", 342.180, 81.620],
  ["M9", 406.980, 65.620], ["M9", 406.980, 73.620], ["M9", 406.980, 81.620],
  ["M9", 18.180, 95.620], ["M9", 18.180, 103.620], ["M9", 18.180, 111.620],
  ["M9", 82.980, 95.620], ["M9", 82.980, 103.620], ["M9", 82.980, 111.620], ["M9", 72.180, 95.620], ["M9", 72.180, 103.620], ["M9", 72.180, 111.620],
  ["M9", 136.980, 95.620], ["M9", 136.980, 103.620], ["M9", 136.980, 111.620],
  ["M9", 201.780, 95.620], ["M9", 201.780, 103.620], ["M9", 201.780, 111.620], ["M9", 190.980, 95.620], ["M9", 190.980, 103.620], ["M9", 190.980, 111.620],
  ["M9", 266.580, 95.620], ["M9", 266.580, 103.620], ["M9", 266.580, 111.620], ["M9", 255.780, 95.620], ["M9", 255.780, 103.620], ["M9", 255.780, 111.620],
  ["M9", 320.580, 95.620], ["M9", 320.580, 103.620], ["M9", 320.580, 111.620], ["M9", 309.780, 95.620], ["M9", 309.780, 103.620], ["M9", 309.780, 111.620],
  ["M9", 385.380, 95.620], ["M9", 385.380, 103.620], ["M9", 385.380, 111.620], ["M9", 374.580, 95.620], ["M9", 374.580, 103.620], ["M9", 374.580, 111.620],
  ["M9", 50.580, 125.620], ["M9", 50.580, 133.620], ["M9", 50.580, 141.620], ["M9", 39.780, 125.620], ["M9", 39.780, 133.620], ["M9", 39.780, 141.620],
  ["M9", 115.380, 125.620], ["M9", 115.380, 133.620], ["M9", 115.380, 141.620], ["M9", 104.580, 125.620], ["M9", 104.580, 133.620], ["M9", 104.580, 141.620],
  ["M9", 169.380, 125.620], ["M9", 169.380, 133.620], ["M9", 169.380, 141.620], ["M9", 158.580, 125.620], ["M9", 158.580, 133.620], ["M9", 158.580, 141.620],
  ["M9", 234.180, 125.620], ["M9", 234.180, 133.620], ["M9", 234.180, 141.620], ["M9", 223.380, 125.620], ["M9", 223.380, 133.620], ["M9", 223.380, 141.620],
  ["M9", 288.180, 125.620], ["M9", 288.180, 133.620], ["M9", 288.180, 141.620],
  ["M9", 352.980, 125.620], ["M9", 352.980, 133.620], ["M9", 352.980, 141.620], ["M9", 342.180, 125.620], ["M9", 342.180, 133.620], ["M9", 342.180, 141.620],
  ["M9", 406.980, 125.620], ["M9", 406.980, 133.620], ["M9", 406.980, 141.620],
  ["M9", 18.180, 155.620], ["M9", 18.180, 163.620], ["M9", 18.180, 171.620],
  ["M9", 82.980, 155.620], ["M9", 82.980, 163.620], ["M9", 82.980, 171.620], ["M9", 72.180, 155.620], ["M9", 72.180, 163.620], ["M9", 72.180, 171.620],
  ["M9", 136.980, 155.620], ["M9", 136.980, 163.620], ["M9", 136.980, 171.620],
  ["M9", 201.780, 155.620], ["M9", 201.780, 163.620], ["M9", 201.780, 171.620], ["M9", 190.980, 155.620], ["M9", 190.980, 163.620], ["M9", 190.980, 171.620],
  ["M9", 266.580, 155.620], ["M9", 266.580, 163.620], ["M9", 266.580, 171.620], ["M9", 255.780, 155.620], ["M9", 255.780, 163.620], ["M9", 255.780, 171.620],
  ["M9", 320.580, 155.620], ["M9", 320.580, 163.620], ["M9", 320.580, 171.620], ["M9", 309.780, 155.620], ["M9", 309.780, 163.620], ["M9", 309.780, 171.620],
  ["M9", 385.380, 155.620], ["M9", 385.380, 163.620], ["M9", 385.380, 171.620], ["M9", 374.580, 155.620], ["M9", 374.580, 163.620], ["M9", 374.580, 171.620],
  ["M9", 50.580, 185.620], ["M9", 50.580, 193.620], ["M9", 50.580, 201.620], ["M9", 39.780, 185.620], ["M9", 39.780, 193.620], ["M9", 39.780, 201.620],
  ["M9", 115.380, 185.620], ["M9", 115.380, 193.620], ["M9", 115.380, 201.620], ["M9", 104.580, 185.620], ["M9", 104.580, 193.620], ["M9", 104.580, 201.620],
  ["M9", 169.380, 185.620], ["M9", 169.380, 193.620], ["M9", 169.380, 201.620], ["M9", 158.580, 185.620], ["M9", 158.580, 193.620], ["M9", 158.580, 201.620],
  ["M9", 234.180, 185.620], ["M9", 234.180, 193.620], ["M9", 234.180, 201.620], ["M9", 223.380, 185.620], ["M9", 223.380, 193.620], ["M9", 223.380, 201.620],
  ["M9", 18.180, 215.620], ["M9", 18.180, 223.620], ["M9", 18.180, 231.620],
  ["M9", 82.980, 215.620], ["M9", 82.980, 223.620], ["M9", 82.980, 231.620], ["M9", 72.180, 215.620], ["M9", 72.180, 223.620], ["M9", 72.180, 231.620],
  ["M9", 136.980, 215.620], ["M9", 136.980, 223.620], ["M9", 136.980, 231.620],
  ["M9", 201.780, 215.620], ["M9", 201.780, 223.620], ["M9", 201.780, 231.620], ["M9", 190.980, 215.620], ["M9", 190.980, 223.620], ["M9", 190.980, 231.620],
  ["M9", 266.580, 215.620], ["M9", 266.580, 223.620], ["M9", 266.580, 231.620], ["M9", 255.780, 215.620], ["M9", 255.780, 223.620], ["M9", 255.780, 231.620],
  ["M9", 50.580, 245.620], ["M9", 50.580, 253.620], ["M9", 50.580, 261.620], ["M9", 39.780, 245.620], ["M9", 39.780, 253.620], ["M9", 39.780, 261.620],
  ["M9", 115.380, 245.620], ["M9", 115.380, 253.620], ["M9", 115.380, 261.620], ["M9", 104.580, 245.620], ["M9", 104.580, 253.620], ["M9", 104.580, 261.620],
  ["M9", 169.380, 245.620], ["M9", 169.380, 253.620], ["M9", 169.380, 261.620], ["M9", 158.580, 245.620], ["M9", 158.580, 253.620], ["M9", 158.580, 261.620],
  ["M9", 234.180, 245.620], ["M9", 234.180, 253.620], ["M9", 234.180, 261.620], ["M9", 223.380, 245.620], ["M9", 223.380, 253.620], ["M9", 223.380, 261.620],
  ["M9", 18.180, 275.620], ["M9", 18.180, 283.620], ["M9", 18.180, 291.620],
  ["M9", 82.980, 275.620], ["M9", 82.980, 283.620], ["M9", 82.980, 291.620], ["M9", 72.180, 275.620], ["M9", 72.180, 283.620], ["M9", 72.180, 291.620],
  ["M9", 136.980, 275.620], ["M9", 136.980, 283.620], ["M9", 136.980, 291.620],
  ["M9", 201.780, 275.620], ["M9", 201.780, 283.620], ["M9", 201.780, 291.620], ["M9", 190.980, 275.620], ["M9", 190.980, 283.620], ["M9", 190.980, 291.620],
  ["M9", 266.580, 275.620], ["M9", 266.580, 283.620], ["M9", 266.580, 291.620], ["M9", 255.780, 275.620], ["M9", 255.780, 283.620], ["M9", 255.780, 291.620],
  ["M9", 50.580, 305.620], ["M9", 50.580, 313.620], ["M9", 50.580, 321.620], ["M9", 39.780, 305.620], ["M9", 39.780, 313.620], ["M9", 39.780, 321.620],
  ["M9", 115.380, 305.620], ["M9", 115.380, 313.620], ["M9", 115.380, 321.620], ["M9", 104.580, 305.620], ["M9", 104.580, 313.620], ["M9", 104.580, 321.620],
  ["M9", 169.380, 305.620], ["M9", 169.380, 313.620], ["M9", 169.380, 321.620], ["M9", 158.580, 305.620], ["M9", 158.580, 313.620], ["M9", 158.580, 321.620],
  ["M9", 234.180, 305.620], ["M9", 234.180, 313.620], ["M9", 234.180, 321.620], ["M9", 223.380, 305.620], ["M9", 223.380, 313.620], ["M9", 223.380, 321.620],
]
