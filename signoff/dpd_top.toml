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

# asynchronous resets, each taken by one register behind its synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset synchronizer, whose output feeds one register (the compute tree's root, the ring node's reset register) and the combinational ring_out_valid gate, so every other register takes the assertion and the release at one edge behind that register"

# outline of release 1.1: the bounding box of the smaller L
[[goal]]
figure = "die_area_um2"
max = 140000

# power over the workload's full-rate stream, from workload_start_ns to
# workload_end_ns, with each tile counted at its own run's figure: the
# release 1.2 layouts drew 163.57 mW there (81.0 mW was the goal over the
# whole run, mostly configuration)
[[goal]]
figure = "power_mw"
max = 163.57

# bump feed points, written by make bumps-top (flow/top/bumps.tcl) from the
# bump plan in flow/top/config.tcl
[power]
sources.VDD = [
  ["M9", 20.412, 4.540], ["M9", 20.412, 12.540], ["M9", 20.412, 20.540], ["M9", 9.612, 4.540], ["M9", 9.612, 12.540], ["M9", 9.612, 20.540],
  ["M9", 85.212, 4.540], ["M9", 85.212, 12.540], ["M9", 85.212, 20.540], ["M9", 74.412, 4.540], ["M9", 74.412, 12.540], ["M9", 74.412, 20.540],
  ["M9", 139.212, 4.540], ["M9", 139.212, 12.540], ["M9", 139.212, 20.540], ["M9", 128.412, 4.540], ["M9", 128.412, 12.540], ["M9", 128.412, 20.540],
  ["M9", 204.012, 4.540], ["M9", 204.012, 12.540], ["M9", 204.012, 20.540], ["M9", 193.212, 4.540], ["M9", 193.212, 12.540], ["M9", 193.212, 20.540],
  ["M9", 258.012, 4.540], ["M9", 258.012, 12.540], ["M9", 258.012, 20.540], ["M9", 247.212, 4.540], ["M9", 247.212, 12.540], ["M9", 247.212, 20.540],
  ["M9", 322.812, 4.540], ["M9", 322.812, 12.540], ["M9", 322.812, 20.540], ["M9", 312.012, 4.540], ["M9", 312.012, 12.540], ["M9", 312.012, 20.540],
  ["M9", 376.812, 4.540], ["M9", 376.812, 12.540], ["M9", 376.812, 20.540],
  ["M9", 52.812, 34.540], ["M9", 52.812, 42.540], ["M9", 52.812, 50.540], ["M9", 42.012, 34.540], ["M9", 42.012, 42.540], ["M9", 42.012, 50.540],
  ["M9", 106.812, 34.540], ["M9", 106.812, 42.540], ["M9", 106.812, 50.540],
  ["M9", 171.612, 34.540], ["M9", 171.612, 42.540], ["M9", 171.612, 50.540], ["M9", 160.812, 34.540], ["M9", 160.812, 42.540], ["M9", 160.812, 50.540],
  ["M9", 225.612, 34.540], ["M9", 225.612, 42.540], ["M9", 225.612, 50.540],
  ["M9", 290.412, 34.540], ["M9", 290.412, 42.540], ["M9", 290.412, 50.540], ["M9", 279.612, 34.540], ["M9", 279.612, 42.540], ["M9", 279.612, 50.540],
  ["M9", 355.212, 34.540], ["M9", 355.212, 42.540], ["M9", 355.212, 50.540], ["M9", 344.412, 34.540], ["M9", 344.412, 42.540], ["M9", 344.412, 50.540],
  ["M9", 409.212, 34.540], ["M9", 409.212, 42.540], ["M9", 409.212, 50.540], ["M9", 398.412, 34.540], ["M9", 398.412, 42.540], ["M9", 398.412, 50.540],
  ["M9", 20.412, 64.540], ["M9", 20.412, 72.540], ["M9", 20.412, 80.540], ["M9", 9.612, 64.540], ["M9", 9.612, 72.540], ["M9", 9.612, 80.540],
  ["M9", 85.212, 64.540], ["M9", 85.212, 72.540], ["M9", 85.212, 80.540], ["M9", 74.412, 64.540], ["M9", 74.412, 72.540], ["M9", 74.412, 80.540],
  ["M9", 139.212, 64.540], ["M9", 139.212, 72.540], ["M9", 139.212, 80.540], ["M9", 128.412, 64.540], ["M9", 128.412, 72.540], ["M9", 128.412, 80.540],
  ["M9", 204.012, 64.540], ["M9", 204.012, 72.540], ["M9", 204.012, 80.540], ["M9", 193.212, 64.540], ["M9", 193.212, 72.540], ["M9", 193.212, 80.540],
  ["M9", 258.012, 64.540], ["M9", 258.012, 72.540], ["M9", 258.012, 80.540], ["M9", 247.212, 64.540], ["M9", 247.212, 72.540], ["M9", 247.212, 80.540],
  ["M9", 322.812, 64.540], ["M9", 322.812, 72.540], ["M9", 322.812, 80.540], ["M9", 312.012, 64.540], ["M9", 312.012, 72.540], ["M9", 312.012, 80.540],
  ["M9", 376.812, 64.540], ["M9", 376.812, 72.540], ["M9", 376.812, 80.540],
  ["M9", 52.812, 94.540], ["M9", 52.812, 102.540], ["M9", 52.812, 110.540], ["M9", 42.012, 94.540], ["M9", 42.012, 102.540], ["M9", 42.012, 110.540],
  ["M9", 106.812, 94.540], ["M9", 106.812, 102.540], ["M9", 106.812, 110.540],
  ["M9", 171.612, 94.540], ["M9", 171.612, 102.540], ["M9", 171.612, 110.540], ["M9", 160.812, 94.540], ["M9", 160.812, 102.540], ["M9", 160.812, 110.540],
  ["M9", 225.612, 94.540], ["M9", 225.612, 102.540], ["M9", 225.612, 110.540],
  ["M9", 290.412, 94.540], ["M9", 290.412, 102.540], ["M9", 290.412, 110.540], ["M9", 279.612, 94.540], ["M9", 279.612, 102.540], ["M9", 279.612, 110.540],
  ["M9", 355.212, 94.540], ["M9", 355.212, 102.540], ["M9", 355.212, 110.540], ["M9", 344.412, 94.540], ["M9", 344.412, 102.540], ["M9", 344.412, 110.540],
  ["M9", 409.212, 94.540], ["M9", 409.212, 102.540], ["M9", 409.212, 110.540], ["M9", 398.412, 94.540], ["M9", 398.412, 102.540], ["M9", 398.412, 110.540],
  ["M9", 20.412, 124.540], ["M9", 20.412, 132.540], ["M9", 20.412, 140.540], ["M9", 9.612, 124.540], ["M9", 9.612, 132.540], ["M9", 9.612, 140.540],
  ["M9", 85.212, 124.540], ["M9", 85.212, 132.540], ["M9", 85.212, 140.540], ["M9", 74.412, 124.540], ["M9", 74.412, 132.540], ["M9", 74.412, 140.540],
  ["M9", 139.212, 124.540], ["M9", 139.212, 132.540], ["M9", 139.212, 140.540], ["M9", 128.412, 124.540], ["M9", 128.412, 132.540], ["M9", 128.412, 140.540],
  ["M9", 204.012, 124.540], ["M9", 204.012, 132.540], ["M9", 204.012, 140.540], ["M9", 193.212, 124.540], ["M9", 193.212, 132.540], ["M9", 193.212, 140.540],
  ["M9", 258.012, 124.540], ["M9", 258.012, 132.540], ["M9", 258.012, 140.540], ["M9", 247.212, 124.540], ["M9", 247.212, 132.540], ["M9", 247.212, 140.540],
  ["M9", 322.812, 124.540], ["M9", 322.812, 132.540], ["M9", 322.812, 140.540], ["M9", 312.012, 124.540], ["M9", 312.012, 132.540], ["M9", 312.012, 140.540],
  ["M9", 376.812, 124.540], ["M9", 376.812, 132.540], ["M9", 376.812, 140.540],
  ["M9", 52.812, 154.540], ["M9", 52.812, 162.540], ["M9", 52.812, 170.540], ["M9", 42.012, 154.540], ["M9", 42.012, 162.540], ["M9", 42.012, 170.540],
  ["M9", 106.812, 154.540], ["M9", 106.812, 162.540], ["M9", 106.812, 170.540],
  ["M9", 171.612, 154.540], ["M9", 171.612, 162.540], ["M9", 171.612, 170.540], ["M9", 160.812, 154.540], ["M9", 160.812, 162.540], ["M9", 160.812, 170.540],
  ["M9", 225.612, 154.540], ["M9", 225.612, 162.540], ["M9", 225.612, 170.540],
  ["M9", 290.412, 154.540], ["M9", 290.412, 162.540], ["M9", 290.412, 170.540], ["M9", 279.612, 154.540], ["M9", 279.612, 162.540], ["M9", 279.612, 170.540],
  ["M9", 355.212, 154.540], ["M9", 355.212, 162.540], ["M9", 355.212, 170.540], ["M9", 344.412, 154.540], ["M9", 344.412, 162.540], ["M9", 344.412, 170.540],
  ["M9", 409.212, 154.540], ["M9", 409.212, 162.540], ["M9", 409.212, 170.540], ["M9", 398.412, 154.540], ["M9", 398.412, 162.540], ["M9", 398.412, 170.540],
  ["M9", 20.412, 184.540], ["M9", 20.412, 192.540], ["M9", 20.412, 200.540], ["M9", 9.612, 184.540], ["M9", 9.612, 192.540], ["M9", 9.612, 200.540],
  ["M9", 85.212, 184.540], ["M9", 85.212, 192.540], ["M9", 85.212, 200.540], ["M9", 74.412, 184.540], ["M9", 74.412, 192.540], ["M9", 74.412, 200.540],
  ["M9", 139.212, 184.540], ["M9", 139.212, 192.540], ["M9", 139.212, 200.540], ["M9", 128.412, 184.540], ["M9", 128.412, 192.540], ["M9", 128.412, 200.540],
  ["M9", 204.012, 184.540], ["M9", 204.012, 192.540], ["M9", 204.012, 200.540], ["M9", 193.212, 184.540], ["M9", 193.212, 192.540], ["M9", 193.212, 200.540],
  ["M9", 258.012, 184.540], ["M9", 258.012, 192.540], ["M9", 258.012, 200.540], ["M9", 247.212, 184.540], ["M9", 247.212, 192.540], ["M9", 247.212, 200.540],
  ["M9", 52.812, 214.540], ["M9", 52.812, 222.540], ["M9", 52.812, 230.540], ["M9", 42.012, 214.540], ["M9", 42.012, 222.540], ["M9", 42.012, 230.540],
  ["M9", 106.812, 214.540], ["M9", 106.812, 222.540], ["M9", 106.812, 230.540],
  ["M9", 171.612, 214.540], ["M9", 171.612, 222.540], ["M9", 171.612, 230.540], ["M9", 160.812, 214.540], ["M9", 160.812, 222.540], ["M9", 160.812, 230.540],
  ["M9", 225.612, 214.540], ["M9", 225.612, 222.540], ["M9", 225.612, 230.540],
  ["M9", 20.412, 244.540], ["M9", 20.412, 252.540], ["M9", 20.412, 260.540], ["M9", 9.612, 244.540], ["M9", 9.612, 252.540], ["M9", 9.612, 260.540],
  ["M9", 85.212, 244.540], ["M9", 85.212, 252.540], ["M9", 85.212, 260.540], ["M9", 74.412, 244.540], ["M9", 74.412, 252.540], ["M9", 74.412, 260.540],
  ["M9", 139.212, 244.540], ["M9", 139.212, 252.540], ["M9", 139.212, 260.540], ["M9", 128.412, 244.540], ["M9", 128.412, 252.540], ["M9", 128.412, 260.540],
  ["M9", 204.012, 244.540], ["M9", 204.012, 252.540], ["M9", 204.012, 260.540], ["M9", 193.212, 244.540], ["M9", 193.212, 252.540], ["M9", 193.212, 260.540],
  ["M9", 258.012, 244.540], ["M9", 258.012, 252.540], ["M9", 258.012, 260.540], ["M9", 247.212, 244.540], ["M9", 247.212, 252.540], ["M9", 247.212, 260.540],
  ["M9", 52.812, 274.540], ["M9", 52.812, 282.540], ["M9", 52.812, 290.540], ["M9", 42.012, 274.540], ["M9", 42.012, 282.540], ["M9", 42.012, 290.540],
  ["M9", 106.812, 274.540], ["M9", 106.812, 282.540], ["M9", 106.812, 290.540],
  ["M9", 171.612, 274.540], ["M9", 171.612, 282.540], ["M9", 171.612, 290.540], ["M9", 160.812, 274.540], ["M9", 160.812, 282.540], ["M9", 160.812, 290.540],
  ["M9", 225.612, 274.540], ["M9", 225.612, 282.540], ["M9", 225.612, 290.540],
  ["M9", 20.412, 304.540], ["M9", 20.412, 312.540], ["M9", 20.412, 320.540], ["M9", 9.612, 304.540], ["M9", 9.612, 312.540], ["M9", 9.612, 320.540],
  ["M9", 85.212, 304.540], ["M9", 85.212, 312.540], ["M9", 85.212, 320.540], ["M9", 74.412, 304.540], ["M9", 74.412, 312.540], ["M9", 74.412, 320.540],
  ["M9", 139.212, 304.540], ["M9", 139.212, 312.540], ["M9", 139.212, 320.540], ["M9", 128.412, 304.540], ["M9", 128.412, 312.540], ["M9", 128.412, 320.540],
  ["M9", 204.012, 304.540], ["M9", 204.012, 312.540], ["M9", 204.012, 320.540], ["M9", 193.212, 304.540], ["M9", 193.212, 312.540], ["M9", 193.212, 320.540],
  ["M9", 258.012, 304.540], ["M9", 258.012, 312.540], ["M9", 258.012, 320.540], ["M9", 247.212, 304.540], ["M9", 247.212, 312.540], ["M9", 247.212, 320.540],
]
sources.VSS = [
  ["M9", 47.412, 4.540], ["M9", 47.412, 12.540], ["M9", 47.412, 20.540],
  ["M9", 112.212, 4.540], ["M9", 112.212, 12.540], ["M9", 112.212, 20.540], ["M9", 101.412, 4.540], ["M9", 101.412, 12.540], ["M9", 101.412, 20.540],
  ["M9", 166.212, 4.540], ["M9", 166.212, 12.540], ["M9", 166.212, 20.540],
  ["M9", 231.012, 4.540], ["M9", 231.012, 12.540], ["M9", 231.012, 20.540], ["M9", 220.212, 4.540], ["M9", 220.212, 12.540], ["M9", 220.212, 20.540],
  ["M9", 285.012, 4.540], ["M9", 285.012, 12.540], ["M9", 285.012, 20.540],
  ["M9", 349.812, 4.540], ["M9", 349.812, 12.540], ["M9", 349.812, 20.540], ["M9", 339.012, 4.540], ["M9", 339.012, 12.540], ["M9", 339.012, 20.540],
  ["M9", 414.612, 4.540], ["M9", 414.612, 12.540], ["M9", 414.612, 20.540], ["M9", 403.812, 4.540], ["M9", 403.812, 12.540], ["M9", 403.812, 20.540],
  ["M9", 15.012, 34.540], ["M9", 15.012, 42.540], ["M9", 15.012, 50.540],
  ["M9", 79.812, 34.540], ["M9", 79.812, 42.540], ["M9", 79.812, 50.540], ["M9", 69.012, 34.540], ["M9", 69.012, 42.540], ["M9", 69.012, 50.540],
  ["M9", 144.612, 34.540], ["M9", 144.612, 42.540], ["M9", 144.612, 50.540], ["M9", 133.812, 34.540], ["M9", 133.812, 42.540], ["M9", 133.812, 50.540],
  ["M9", 198.612, 34.540], ["M9", 198.612, 42.540], ["M9", 198.612, 50.540], ["M9", 187.812, 34.540], ["M9", 187.812, 42.540], ["M9", 187.812, 50.540],
  ["M9", 263.412, 34.540], ["M9", 263.412, 42.540], ["M9", 263.412, 50.540], ["M9", 252.612, 34.540], ["M9", 252.612, 42.540], ["M9", 252.612, 50.540],
  ["M9", 317.412, 34.540], ["M9", 317.412, 42.540], ["M9", 317.412, 50.540],
  ["M9", 382.212, 34.540], ["M9", 382.212, 42.540], ["M9", 382.212, 50.540], ["M9", 371.412, 34.540], ["M9", 371.412, 42.540], ["M9", 371.412, 50.540],
  ["M9", 47.412, 64.540], ["M9", 47.412, 72.540], ["M9", 47.412, 80.540],
  ["M9", 112.212, 64.540], ["M9", 112.212, 72.540], ["M9", 112.212, 80.540], ["M9", 101.412, 64.540], ["M9", 101.412, 72.540], ["M9", 101.412, 80.540],
  ["M9", 166.212, 64.540], ["M9", 166.212, 72.540], ["M9", 166.212, 80.540],
  ["M9", 231.012, 64.540], ["M9", 231.012, 72.540], ["M9", 231.012, 80.540], ["M9", 220.212, 64.540], ["M9", 220.212, 72.540], ["M9", 220.212, 80.540],
  ["M9", 285.012, 64.540], ["M9", 285.012, 72.540], ["M9", 285.012, 80.540],
  ["M9", 349.812, 64.540], ["M9", 349.812, 72.540], ["M9", 349.812, 80.540], ["M9", 339.012, 64.540], ["M9", 339.012, 72.540], ["M9", 339.012, 80.540],
  ["M9", 414.612, 64.540], ["M9", 414.612, 72.540], ["M9", 414.612, 80.540], ["M9", 403.812, 64.540], ["M9", 403.812, 72.540], ["M9", 403.812, 80.540],
  ["M9", 15.012, 94.540], ["M9", 15.012, 102.540], ["M9", 15.012, 110.540],
  ["M9", 79.812, 94.540], ["M9", 79.812, 102.540], ["M9", 79.812, 110.540], ["M9", 69.012, 94.540], ["M9", 69.012, 102.540], ["M9", 69.012, 110.540],
  ["M9", 144.612, 94.540], ["M9", 144.612, 102.540], ["M9", 144.612, 110.540], ["M9", 133.812, 94.540], ["M9", 133.812, 102.540], ["M9", 133.812, 110.540],
  ["M9", 198.612, 94.540], ["M9", 198.612, 102.540], ["M9", 198.612, 110.540], ["M9", 187.812, 94.540], ["M9", 187.812, 102.540], ["M9", 187.812, 110.540],
  ["M9", 263.412, 94.540], ["M9", 263.412, 102.540], ["M9", 263.412, 110.540], ["M9", 252.612, 94.540], ["M9", 252.612, 102.540], ["M9", 252.612, 110.540],
  ["M9", 317.412, 94.540], ["M9", 317.412, 102.540], ["M9", 317.412, 110.540],
  ["M9", 382.212, 94.540], ["M9", 382.212, 102.540], ["M9", 382.212, 110.540], ["M9", 371.412, 94.540], ["M9", 371.412, 102.540], ["M9", 371.412, 110.540],
  ["M9", 47.412, 124.540], ["M9", 47.412, 132.540], ["M9", 47.412, 140.540],
  ["M9", 112.212, 124.540], ["M9", 112.212, 132.540], ["M9", 112.212, 140.540], ["M9", 101.412, 124.540], ["M9", 101.412, 132.540], ["M9", 101.412, 140.540],
  ["M9", 166.212, 124.540], ["M9", 166.212, 132.540], ["M9", 166.212, 140.540],
  ["M9", 231.012, 124.540], ["M9", 231.012, 132.540], ["M9", 231.012, 140.540], ["M9", 220.212, 124.540], ["M9", 220.212, 132.540], ["M9", 220.212, 140.540],
  ["M9", 285.012, 124.540], ["M9", 285.012, 132.540], ["M9", 285.012, 140.540],
  ["M9", 349.812, 124.540], ["M9", 349.812, 132.540], ["M9", 349.812, 140.540], ["M9", 339.012, 124.540], ["M9", 339.012, 132.540], ["M9", 339.012, 140.540],
  ["M9", 414.612, 124.540], ["M9", 414.612, 132.540], ["M9", 414.612, 140.540], ["M9", 403.812, 124.540], ["M9", 403.812, 132.540], ["M9", 403.812, 140.540],
  ["M9", 15.012, 154.540], ["M9", 15.012, 162.540], ["M9", 15.012, 170.540],
  ["M9", 79.812, 154.540], ["M9", 79.812, 162.540], ["M9", 79.812, 170.540], ["M9", 69.012, 154.540], ["M9", 69.012, 162.540], ["M9", 69.012, 170.540],
  ["M9", 144.612, 154.540], ["M9", 144.612, 162.540], ["M9", 144.612, 170.540], ["M9", 133.812, 154.540], ["M9", 133.812, 162.540], ["M9", 133.812, 170.540],
  ["M9", 198.612, 154.540], ["M9", 198.612, 162.540], ["M9", 198.612, 170.540], ["M9", 187.812, 154.540], ["M9", 187.812, 162.540], ["M9", 187.812, 170.540],
  ["M9", 263.412, 154.540], ["M9", 263.412, 162.540], ["M9", 263.412, 170.540], ["M9", 252.612, 154.540], ["M9", 252.612, 162.540], ["M9", 252.612, 170.540],
  ["M9", 317.412, 154.540], ["M9", 317.412, 162.540], ["M9", 317.412, 170.540],
  ["M9", 382.212, 154.540], ["M9", 382.212, 162.540], ["M9", 382.212, 170.540], ["M9", 371.412, 154.540], ["M9", 371.412, 162.540], ["M9", 371.412, 170.540],
  ["M9", 47.412, 184.540], ["M9", 47.412, 192.540], ["M9", 47.412, 200.540],
  ["M9", 112.212, 184.540], ["M9", 112.212, 192.540], ["M9", 112.212, 200.540], ["M9", 101.412, 184.540], ["M9", 101.412, 192.540], ["M9", 101.412, 200.540],
  ["M9", 166.212, 184.540], ["M9", 166.212, 192.540], ["M9", 166.212, 200.540],
  ["M9", 231.012, 184.540], ["M9", 231.012, 192.540], ["M9", 231.012, 200.540], ["M9", 220.212, 184.540], ["M9", 220.212, 192.540], ["M9", 220.212, 200.540],
  ["M9", 15.012, 214.540], ["M9", 15.012, 222.540], ["M9", 15.012, 230.540],
  ["M9", 79.812, 214.540], ["M9", 79.812, 222.540], ["M9", 79.812, 230.540], ["M9", 69.012, 214.540], ["M9", 69.012, 222.540], ["M9", 69.012, 230.540],
  ["M9", 144.612, 214.540], ["M9", 144.612, 222.540], ["M9", 144.612, 230.540], ["M9", 133.812, 214.540], ["M9", 133.812, 222.540], ["M9", 133.812, 230.540],
  ["M9", 198.612, 214.540], ["M9", 198.612, 222.540], ["M9", 198.612, 230.540], ["M9", 187.812, 214.540], ["M9", 187.812, 222.540], ["M9", 187.812, 230.540],
  ["M9", 263.412, 214.540], ["M9", 263.412, 222.540], ["M9", 263.412, 230.540], ["M9", 252.612, 214.540], ["M9", 252.612, 222.540], ["M9", 252.612, 230.540],
  ["M9", 47.412, 244.540], ["M9", 47.412, 252.540], ["M9", 47.412, 260.540],
  ["M9", 112.212, 244.540], ["M9", 112.212, 252.540], ["M9", 112.212, 260.540], ["M9", 101.412, 244.540], ["M9", 101.412, 252.540], ["M9", 101.412, 260.540],
  ["M9", 166.212, 244.540], ["M9", 166.212, 252.540], ["M9", 166.212, 260.540],
  ["M9", 231.012, 244.540], ["M9", 231.012, 252.540], ["M9", 231.012, 260.540], ["M9", 220.212, 244.540], ["M9", 220.212, 252.540], ["M9", 220.212, 260.540],
  ["M9", 15.012, 274.540], ["M9", 15.012, 282.540], ["M9", 15.012, 290.540],
  ["M9", 79.812, 274.540], ["M9", 79.812, 282.540], ["M9", 79.812, 290.540], ["M9", 69.012, 274.540], ["M9", 69.012, 282.540], ["M9", 69.012, 290.540],
  ["M9", 144.612, 274.540], ["M9", 144.612, 282.540], ["M9", 144.612, 290.540], ["M9", 133.812, 274.540], ["M9", 133.812, 282.540], ["M9", 133.812, 290.540],
  ["M9", 198.612, 274.540], ["M9", 198.612, 282.540], ["M9", 198.612, 290.540], ["M9", 187.812, 274.540], ["M9", 187.812, 282.540], ["M9", 187.812, 290.540],
  ["M9", 263.412, 274.540], ["M9", 263.412, 282.540], ["M9", 263.412, 290.540], ["M9", 252.612, 274.540], ["M9", 252.612, 282.540], ["M9", 252.612, 290.540],
  ["M9", 47.412, 304.540], ["M9", 47.412, 312.540], ["M9", 47.412, 320.540],
  ["M9", 112.212, 304.540], ["M9", 112.212, 312.540], ["M9", 112.212, 320.540], ["M9", 101.412, 304.540], ["M9", 101.412, 312.540], ["M9", 101.412, 320.540],
  ["M9", 166.212, 304.540], ["M9", 166.212, 312.540], ["M9", 166.212, 320.540],
  ["M9", 231.012, 304.540], ["M9", 231.012, 312.540], ["M9", 231.012, 320.540], ["M9", 220.212, 304.540], ["M9", 220.212, 312.540], ["M9", 220.212, 320.540],
]
