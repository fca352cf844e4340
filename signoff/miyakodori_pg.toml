# Miyakodori-PG top level

include = "signoff/miyakodori_pg.limits.toml"
design = "design.json"

# The top times and checks eight heads and 49,000 cells of its own: give each tool twice the time
patience = 2

[files]
synth = "build/miyakodori_pg/synth/miyakodori_pg.v"
def = "build/miyakodori_pg/final/miyakodori_pg.def"
gds = "build/miyakodori_pg/final/miyakodori_pg.gds"

# Modes, from one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/miyakodori_pg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/miyakodori_pg.sdc"]

# The tester drives the chains only in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

# Tile macros inside the heads, with the run-time Liberty whose energy gives the specified power
[[macro]]
name = "fakeram7_256x32"
lef = "build/platform/lef/fakeram7_256x32.lef"
lib = { typical = "build/platform/lib/fakeram7_256x32.lib" }
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

# The head, hardened once and placed eight times
[[macro]]
name = "pg_head"
lef = "build/pg_head/abstract/pg_head.lef"
gds = "build/pg_head/final/pg_head.gds"
lib = { slow = "build/pg_head/abstract/pg_head_SS.lib", typical = "build/pg_head/abstract/pg_head_TT.lib", fast = "build/pg_head/abstract/pg_head_FF.lib" }

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, "u_head_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches chains 0 to 7 through the top's own flops and a lockup latch into head 0's scan inputs, and chain 8 through the fabric flops and a lockup latch to scan_out[8]; the RTL wires scan_in[7:0] straight to head 0, takes scan_out[7:0] from head 7 and ties scan_out[8], and each head's scan inputs reach only the scan input of its chains' first flops"

# Crossings of the bridge between fabric_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer at the west edge: fabric_rst_n through the fabric one, core_rst_n through the core one and through the fabric half's catch, which holds any pulse for two fabric_clk edges after it ends"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives each reset as a synchronous input"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fabric.request_toggle", "u_bridge_core.answer_toggle"]
gated_by = ["u_bridge_fabric.fabric_held", "u_bridge_core.core_held", "u_bridge_core.u_fabric_sync.stage_2"]
reason = "the request and answer toggles each pass a two-stage synchronizer of the other domain, which the half's own reset hold clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fabric.fabric_held", "u_bridge_core.core_ack"]
gated_by = ["u_bridge_fabric.fabric_held"]
reason = "each half of the bridge shows the other through a two-stage synchronizer that it is held in reset; the fabric half clears its synchronizer of the acknowledgement as each hold begins and stays held until the acknowledgement comes through it, and the core half sets the acknowledgement only while held and keeps it until it leaves reset, so both halves see a reset of either domain however short, their holds overlap, and the core half leaves reset only after the fabric half"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fabric.hold_write", "u_bridge_fabric.hold_addr", "u_bridge_fabric.hold_wdata"]
reason = "the request is held from the toggle until the answer, and the core half takes it only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.answer_error", "u_bridge_core.answer_rdata"]
reason = "the answer is held from its toggle on, and the fabric half takes it only after the synchronized toggle matches"

# Power from the bumps
#
# Each rail's bumps stand on its own M9 straps, on every second strap of the net, and in rows
# 50 um apart, VSS offset from VDD by about half a pitch each way. A bump feeds the grid at three
# points along its strap across the 16 um pad, never over the whole strap. The points below are
# written by scripts/bump_sources.py from the routed top's DEF, so they follow the straps when
# the floorplan moves them.
[power]
mode = "func"
sources.VDD = [
  ["M9", 29.88, 19.0], ["M9", 29.88, 25.0], ["M9", 29.88, 31.0],
  ["M9", 29.88, 69.0], ["M9", 29.88, 75.0], ["M9", 29.88, 81.0],
  ["M9", 29.88, 119.0], ["M9", 29.88, 125.0], ["M9", 29.88, 131.0],
  ["M9", 29.88, 169.0], ["M9", 29.88, 175.0], ["M9", 29.88, 181.0],
  ["M9", 29.88, 219.0], ["M9", 29.88, 225.0], ["M9", 29.88, 231.0],
  ["M9", 29.88, 269.0], ["M9", 29.88, 275.0], ["M9", 29.88, 281.0],
  ["M9", 73.08, 19.0], ["M9", 73.08, 25.0], ["M9", 73.08, 31.0],
  ["M9", 73.08, 69.0], ["M9", 73.08, 75.0], ["M9", 73.08, 81.0],
  ["M9", 73.08, 119.0], ["M9", 73.08, 125.0], ["M9", 73.08, 131.0],
  ["M9", 73.08, 169.0], ["M9", 73.08, 175.0], ["M9", 73.08, 181.0],
  ["M9", 73.08, 219.0], ["M9", 73.08, 225.0], ["M9", 73.08, 231.0],
  ["M9", 73.08, 269.0], ["M9", 73.08, 275.0], ["M9", 73.08, 281.0],
  ["M9", 116.28, 19.0], ["M9", 116.28, 25.0], ["M9", 116.28, 31.0],
  ["M9", 116.28, 69.0], ["M9", 116.28, 75.0], ["M9", 116.28, 81.0],
  ["M9", 116.28, 119.0], ["M9", 116.28, 125.0], ["M9", 116.28, 131.0],
  ["M9", 116.28, 169.0], ["M9", 116.28, 175.0], ["M9", 116.28, 181.0],
  ["M9", 116.28, 219.0], ["M9", 116.28, 225.0], ["M9", 116.28, 231.0],
  ["M9", 116.28, 269.0], ["M9", 116.28, 275.0], ["M9", 116.28, 281.0],
  ["M9", 159.48, 19.0], ["M9", 159.48, 25.0], ["M9", 159.48, 31.0],
  ["M9", 159.48, 69.0], ["M9", 159.48, 75.0], ["M9", 159.48, 81.0],
  ["M9", 159.48, 119.0], ["M9", 159.48, 125.0], ["M9", 159.48, 131.0],
  ["M9", 159.48, 169.0], ["M9", 159.48, 175.0], ["M9", 159.48, 181.0],
  ["M9", 159.48, 219.0], ["M9", 159.48, 225.0], ["M9", 159.48, 231.0],
  ["M9", 159.48, 269.0], ["M9", 159.48, 275.0], ["M9", 159.48, 281.0],
  ["M9", 202.68, 19.0], ["M9", 202.68, 25.0], ["M9", 202.68, 31.0],
  ["M9", 202.68, 69.0], ["M9", 202.68, 75.0], ["M9", 202.68, 81.0],
  ["M9", 202.68, 119.0], ["M9", 202.68, 125.0], ["M9", 202.68, 131.0],
  ["M9", 202.68, 169.0], ["M9", 202.68, 175.0], ["M9", 202.68, 181.0],
  ["M9", 202.68, 219.0], ["M9", 202.68, 225.0], ["M9", 202.68, 231.0],
  ["M9", 202.68, 269.0], ["M9", 202.68, 275.0], ["M9", 202.68, 281.0],
  ["M9", 245.88, 19.0], ["M9", 245.88, 25.0], ["M9", 245.88, 31.0],
  ["M9", 245.88, 69.0], ["M9", 245.88, 75.0], ["M9", 245.88, 81.0],
  ["M9", 245.88, 119.0], ["M9", 245.88, 125.0], ["M9", 245.88, 131.0],
  ["M9", 245.88, 169.0], ["M9", 245.88, 175.0], ["M9", 245.88, 181.0],
  ["M9", 245.88, 219.0], ["M9", 245.88, 225.0], ["M9", 245.88, 231.0],
  ["M9", 245.88, 269.0], ["M9", 245.88, 275.0], ["M9", 245.88, 281.0],
  ["M9", 289.08, 19.0], ["M9", 289.08, 25.0], ["M9", 289.08, 31.0],
  ["M9", 289.08, 69.0], ["M9", 289.08, 75.0], ["M9", 289.08, 81.0],
  ["M9", 289.08, 119.0], ["M9", 289.08, 125.0], ["M9", 289.08, 131.0],
  ["M9", 289.08, 169.0], ["M9", 289.08, 175.0], ["M9", 289.08, 181.0],
  ["M9", 289.08, 219.0], ["M9", 289.08, 225.0], ["M9", 289.08, 231.0],
  ["M9", 289.08, 269.0], ["M9", 289.08, 275.0], ["M9", 289.08, 281.0],
  ["M9", 332.28, 19.0], ["M9", 332.28, 25.0], ["M9", 332.28, 31.0],
  ["M9", 332.28, 69.0], ["M9", 332.28, 75.0], ["M9", 332.28, 81.0],
  ["M9", 332.28, 119.0], ["M9", 332.28, 125.0], ["M9", 332.28, 131.0],
  ["M9", 332.28, 169.0], ["M9", 332.28, 175.0], ["M9", 332.28, 181.0],
  ["M9", 332.28, 219.0], ["M9", 332.28, 225.0], ["M9", 332.28, 231.0],
  ["M9", 332.28, 269.0], ["M9", 332.28, 275.0], ["M9", 332.28, 281.0],
  ["M9", 375.48, 19.0], ["M9", 375.48, 25.0], ["M9", 375.48, 31.0],
  ["M9", 375.48, 69.0], ["M9", 375.48, 75.0], ["M9", 375.48, 81.0],
  ["M9", 375.48, 119.0], ["M9", 375.48, 125.0], ["M9", 375.48, 131.0],
  ["M9", 375.48, 169.0], ["M9", 375.48, 175.0], ["M9", 375.48, 181.0],
  ["M9", 375.48, 219.0], ["M9", 375.48, 225.0], ["M9", 375.48, 231.0],
  ["M9", 375.48, 269.0], ["M9", 375.48, 275.0], ["M9", 375.48, 281.0],
  ["M9", 418.68, 19.0], ["M9", 418.68, 25.0], ["M9", 418.68, 31.0],
  ["M9", 418.68, 69.0], ["M9", 418.68, 75.0], ["M9", 418.68, 81.0],
  ["M9", 418.68, 119.0], ["M9", 418.68, 125.0], ["M9", 418.68, 131.0],
  ["M9", 418.68, 169.0], ["M9", 418.68, 175.0], ["M9", 418.68, 181.0],
  ["M9", 418.68, 219.0], ["M9", 418.68, 225.0], ["M9", 418.68, 231.0],
  ["M9", 418.68, 269.0], ["M9", 418.68, 275.0], ["M9", 418.68, 281.0],
  ["M9", 461.88, 19.0], ["M9", 461.88, 25.0], ["M9", 461.88, 31.0],
  ["M9", 461.88, 69.0], ["M9", 461.88, 75.0], ["M9", 461.88, 81.0],
  ["M9", 461.88, 119.0], ["M9", 461.88, 125.0], ["M9", 461.88, 131.0],
  ["M9", 461.88, 169.0], ["M9", 461.88, 175.0], ["M9", 461.88, 181.0],
  ["M9", 461.88, 219.0], ["M9", 461.88, 225.0], ["M9", 461.88, 231.0],
  ["M9", 461.88, 269.0], ["M9", 461.88, 275.0], ["M9", 461.88, 281.0],
  ["M9", 505.08, 19.0], ["M9", 505.08, 25.0], ["M9", 505.08, 31.0],
  ["M9", 505.08, 69.0], ["M9", 505.08, 75.0], ["M9", 505.08, 81.0],
  ["M9", 505.08, 119.0], ["M9", 505.08, 125.0], ["M9", 505.08, 131.0],
  ["M9", 505.08, 169.0], ["M9", 505.08, 175.0], ["M9", 505.08, 181.0],
  ["M9", 505.08, 219.0], ["M9", 505.08, 225.0], ["M9", 505.08, 231.0],
  ["M9", 505.08, 269.0], ["M9", 505.08, 275.0], ["M9", 505.08, 281.0],
  ["M9", 548.28, 19.0], ["M9", 548.28, 25.0], ["M9", 548.28, 31.0],
  ["M9", 548.28, 69.0], ["M9", 548.28, 75.0], ["M9", 548.28, 81.0],
  ["M9", 548.28, 119.0], ["M9", 548.28, 125.0], ["M9", 548.28, 131.0],
  ["M9", 548.28, 169.0], ["M9", 548.28, 175.0], ["M9", 548.28, 181.0],
  ["M9", 548.28, 219.0], ["M9", 548.28, 225.0], ["M9", 548.28, 231.0],
  ["M9", 548.28, 269.0], ["M9", 548.28, 275.0], ["M9", 548.28, 281.0],
  ["M9", 591.48, 19.0], ["M9", 591.48, 25.0], ["M9", 591.48, 31.0],
  ["M9", 591.48, 69.0], ["M9", 591.48, 75.0], ["M9", 591.48, 81.0],
  ["M9", 591.48, 119.0], ["M9", 591.48, 125.0], ["M9", 591.48, 131.0],
  ["M9", 591.48, 169.0], ["M9", 591.48, 175.0], ["M9", 591.48, 181.0],
  ["M9", 591.48, 219.0], ["M9", 591.48, 225.0], ["M9", 591.48, 231.0],
  ["M9", 591.48, 269.0], ["M9", 591.48, 275.0], ["M9", 591.48, 281.0],
  ["M9", 634.68, 19.0], ["M9", 634.68, 25.0], ["M9", 634.68, 31.0],
  ["M9", 634.68, 69.0], ["M9", 634.68, 75.0], ["M9", 634.68, 81.0],
  ["M9", 634.68, 119.0], ["M9", 634.68, 125.0], ["M9", 634.68, 131.0],
  ["M9", 634.68, 169.0], ["M9", 634.68, 175.0], ["M9", 634.68, 181.0],
  ["M9", 634.68, 219.0], ["M9", 634.68, 225.0], ["M9", 634.68, 231.0],
  ["M9", 634.68, 269.0], ["M9", 634.68, 275.0], ["M9", 634.68, 281.0],
  ["M9", 677.88, 19.0], ["M9", 677.88, 25.0], ["M9", 677.88, 31.0],
  ["M9", 677.88, 69.0], ["M9", 677.88, 75.0], ["M9", 677.88, 81.0],
  ["M9", 677.88, 119.0], ["M9", 677.88, 125.0], ["M9", 677.88, 131.0],
  ["M9", 677.88, 169.0], ["M9", 677.88, 175.0], ["M9", 677.88, 181.0],
  ["M9", 677.88, 219.0], ["M9", 677.88, 225.0], ["M9", 677.88, 231.0],
  ["M9", 677.88, 269.0], ["M9", 677.88, 275.0], ["M9", 677.88, 281.0],
  ["M9", 721.08, 19.0], ["M9", 721.08, 25.0], ["M9", 721.08, 31.0],
  ["M9", 721.08, 69.0], ["M9", 721.08, 75.0], ["M9", 721.08, 81.0],
  ["M9", 721.08, 119.0], ["M9", 721.08, 125.0], ["M9", 721.08, 131.0],
  ["M9", 721.08, 169.0], ["M9", 721.08, 175.0], ["M9", 721.08, 181.0],
  ["M9", 721.08, 219.0], ["M9", 721.08, 225.0], ["M9", 721.08, 231.0],
  ["M9", 721.08, 269.0], ["M9", 721.08, 275.0], ["M9", 721.08, 281.0],
  ["M9", 764.28, 19.0], ["M9", 764.28, 25.0], ["M9", 764.28, 31.0],
  ["M9", 764.28, 69.0], ["M9", 764.28, 75.0], ["M9", 764.28, 81.0],
  ["M9", 764.28, 119.0], ["M9", 764.28, 125.0], ["M9", 764.28, 131.0],
  ["M9", 764.28, 169.0], ["M9", 764.28, 175.0], ["M9", 764.28, 181.0],
  ["M9", 764.28, 219.0], ["M9", 764.28, 225.0], ["M9", 764.28, 231.0],
  ["M9", 764.28, 269.0], ["M9", 764.28, 275.0], ["M9", 764.28, 281.0],
  ["M9", 807.48, 19.0], ["M9", 807.48, 25.0], ["M9", 807.48, 31.0],
  ["M9", 807.48, 69.0], ["M9", 807.48, 75.0], ["M9", 807.48, 81.0],
  ["M9", 807.48, 119.0], ["M9", 807.48, 125.0], ["M9", 807.48, 131.0],
  ["M9", 807.48, 169.0], ["M9", 807.48, 175.0], ["M9", 807.48, 181.0],
  ["M9", 807.48, 219.0], ["M9", 807.48, 225.0], ["M9", 807.48, 231.0],
  ["M9", 807.48, 269.0], ["M9", 807.48, 275.0], ["M9", 807.48, 281.0],
  ["M9", 850.68, 19.0], ["M9", 850.68, 25.0], ["M9", 850.68, 31.0],
  ["M9", 850.68, 69.0], ["M9", 850.68, 75.0], ["M9", 850.68, 81.0],
  ["M9", 850.68, 119.0], ["M9", 850.68, 125.0], ["M9", 850.68, 131.0],
  ["M9", 850.68, 169.0], ["M9", 850.68, 175.0], ["M9", 850.68, 181.0],
  ["M9", 850.68, 219.0], ["M9", 850.68, 225.0], ["M9", 850.68, 231.0],
  ["M9", 850.68, 269.0], ["M9", 850.68, 275.0], ["M9", 850.68, 281.0],
  ["M9", 893.88, 19.0], ["M9", 893.88, 25.0], ["M9", 893.88, 31.0],
  ["M9", 893.88, 69.0], ["M9", 893.88, 75.0], ["M9", 893.88, 81.0],
  ["M9", 893.88, 119.0], ["M9", 893.88, 125.0], ["M9", 893.88, 131.0],
  ["M9", 893.88, 169.0], ["M9", 893.88, 175.0], ["M9", 893.88, 181.0],
  ["M9", 893.88, 219.0], ["M9", 893.88, 225.0], ["M9", 893.88, 231.0],
  ["M9", 893.88, 269.0], ["M9", 893.88, 275.0], ["M9", 893.88, 281.0],
]
sources.VSS = [
  ["M9", 48.28, 44.0], ["M9", 48.28, 50.0], ["M9", 48.28, 56.0],
  ["M9", 48.28, 94.0], ["M9", 48.28, 100.0], ["M9", 48.28, 106.0],
  ["M9", 48.28, 144.0], ["M9", 48.28, 150.0], ["M9", 48.28, 156.0],
  ["M9", 48.28, 194.0], ["M9", 48.28, 200.0], ["M9", 48.28, 206.0],
  ["M9", 48.28, 244.0], ["M9", 48.28, 250.0], ["M9", 48.28, 256.0],
  ["M9", 48.28, 294.0], ["M9", 48.28, 300.0], ["M9", 48.28, 306.0],
  ["M9", 91.48, 44.0], ["M9", 91.48, 50.0], ["M9", 91.48, 56.0],
  ["M9", 91.48, 94.0], ["M9", 91.48, 100.0], ["M9", 91.48, 106.0],
  ["M9", 91.48, 144.0], ["M9", 91.48, 150.0], ["M9", 91.48, 156.0],
  ["M9", 91.48, 194.0], ["M9", 91.48, 200.0], ["M9", 91.48, 206.0],
  ["M9", 91.48, 244.0], ["M9", 91.48, 250.0], ["M9", 91.48, 256.0],
  ["M9", 91.48, 294.0], ["M9", 91.48, 300.0], ["M9", 91.48, 306.0],
  ["M9", 134.68, 44.0], ["M9", 134.68, 50.0], ["M9", 134.68, 56.0],
  ["M9", 134.68, 94.0], ["M9", 134.68, 100.0], ["M9", 134.68, 106.0],
  ["M9", 134.68, 144.0], ["M9", 134.68, 150.0], ["M9", 134.68, 156.0],
  ["M9", 134.68, 194.0], ["M9", 134.68, 200.0], ["M9", 134.68, 206.0],
  ["M9", 134.68, 244.0], ["M9", 134.68, 250.0], ["M9", 134.68, 256.0],
  ["M9", 134.68, 294.0], ["M9", 134.68, 300.0], ["M9", 134.68, 306.0],
  ["M9", 177.88, 44.0], ["M9", 177.88, 50.0], ["M9", 177.88, 56.0],
  ["M9", 177.88, 94.0], ["M9", 177.88, 100.0], ["M9", 177.88, 106.0],
  ["M9", 177.88, 144.0], ["M9", 177.88, 150.0], ["M9", 177.88, 156.0],
  ["M9", 177.88, 194.0], ["M9", 177.88, 200.0], ["M9", 177.88, 206.0],
  ["M9", 177.88, 244.0], ["M9", 177.88, 250.0], ["M9", 177.88, 256.0],
  ["M9", 177.88, 294.0], ["M9", 177.88, 300.0], ["M9", 177.88, 306.0],
  ["M9", 221.08, 44.0], ["M9", 221.08, 50.0], ["M9", 221.08, 56.0],
  ["M9", 221.08, 94.0], ["M9", 221.08, 100.0], ["M9", 221.08, 106.0],
  ["M9", 221.08, 144.0], ["M9", 221.08, 150.0], ["M9", 221.08, 156.0],
  ["M9", 221.08, 194.0], ["M9", 221.08, 200.0], ["M9", 221.08, 206.0],
  ["M9", 221.08, 244.0], ["M9", 221.08, 250.0], ["M9", 221.08, 256.0],
  ["M9", 221.08, 294.0], ["M9", 221.08, 300.0], ["M9", 221.08, 306.0],
  ["M9", 264.28, 44.0], ["M9", 264.28, 50.0], ["M9", 264.28, 56.0],
  ["M9", 264.28, 94.0], ["M9", 264.28, 100.0], ["M9", 264.28, 106.0],
  ["M9", 264.28, 144.0], ["M9", 264.28, 150.0], ["M9", 264.28, 156.0],
  ["M9", 264.28, 194.0], ["M9", 264.28, 200.0], ["M9", 264.28, 206.0],
  ["M9", 264.28, 244.0], ["M9", 264.28, 250.0], ["M9", 264.28, 256.0],
  ["M9", 264.28, 294.0], ["M9", 264.28, 300.0], ["M9", 264.28, 306.0],
  ["M9", 307.48, 44.0], ["M9", 307.48, 50.0], ["M9", 307.48, 56.0],
  ["M9", 307.48, 94.0], ["M9", 307.48, 100.0], ["M9", 307.48, 106.0],
  ["M9", 307.48, 144.0], ["M9", 307.48, 150.0], ["M9", 307.48, 156.0],
  ["M9", 307.48, 194.0], ["M9", 307.48, 200.0], ["M9", 307.48, 206.0],
  ["M9", 307.48, 244.0], ["M9", 307.48, 250.0], ["M9", 307.48, 256.0],
  ["M9", 307.48, 294.0], ["M9", 307.48, 300.0], ["M9", 307.48, 306.0],
  ["M9", 350.68, 44.0], ["M9", 350.68, 50.0], ["M9", 350.68, 56.0],
  ["M9", 350.68, 94.0], ["M9", 350.68, 100.0], ["M9", 350.68, 106.0],
  ["M9", 350.68, 144.0], ["M9", 350.68, 150.0], ["M9", 350.68, 156.0],
  ["M9", 350.68, 194.0], ["M9", 350.68, 200.0], ["M9", 350.68, 206.0],
  ["M9", 350.68, 244.0], ["M9", 350.68, 250.0], ["M9", 350.68, 256.0],
  ["M9", 350.68, 294.0], ["M9", 350.68, 300.0], ["M9", 350.68, 306.0],
  ["M9", 393.88, 44.0], ["M9", 393.88, 50.0], ["M9", 393.88, 56.0],
  ["M9", 393.88, 94.0], ["M9", 393.88, 100.0], ["M9", 393.88, 106.0],
  ["M9", 393.88, 144.0], ["M9", 393.88, 150.0], ["M9", 393.88, 156.0],
  ["M9", 393.88, 194.0], ["M9", 393.88, 200.0], ["M9", 393.88, 206.0],
  ["M9", 393.88, 244.0], ["M9", 393.88, 250.0], ["M9", 393.88, 256.0],
  ["M9", 393.88, 294.0], ["M9", 393.88, 300.0], ["M9", 393.88, 306.0],
  ["M9", 437.08, 44.0], ["M9", 437.08, 50.0], ["M9", 437.08, 56.0],
  ["M9", 437.08, 94.0], ["M9", 437.08, 100.0], ["M9", 437.08, 106.0],
  ["M9", 437.08, 144.0], ["M9", 437.08, 150.0], ["M9", 437.08, 156.0],
  ["M9", 437.08, 194.0], ["M9", 437.08, 200.0], ["M9", 437.08, 206.0],
  ["M9", 437.08, 244.0], ["M9", 437.08, 250.0], ["M9", 437.08, 256.0],
  ["M9", 437.08, 294.0], ["M9", 437.08, 300.0], ["M9", 437.08, 306.0],
  ["M9", 480.28, 44.0], ["M9", 480.28, 50.0], ["M9", 480.28, 56.0],
  ["M9", 480.28, 94.0], ["M9", 480.28, 100.0], ["M9", 480.28, 106.0],
  ["M9", 480.28, 144.0], ["M9", 480.28, 150.0], ["M9", 480.28, 156.0],
  ["M9", 480.28, 194.0], ["M9", 480.28, 200.0], ["M9", 480.28, 206.0],
  ["M9", 480.28, 244.0], ["M9", 480.28, 250.0], ["M9", 480.28, 256.0],
  ["M9", 480.28, 294.0], ["M9", 480.28, 300.0], ["M9", 480.28, 306.0],
  ["M9", 523.48, 44.0], ["M9", 523.48, 50.0], ["M9", 523.48, 56.0],
  ["M9", 523.48, 94.0], ["M9", 523.48, 100.0], ["M9", 523.48, 106.0],
  ["M9", 523.48, 144.0], ["M9", 523.48, 150.0], ["M9", 523.48, 156.0],
  ["M9", 523.48, 194.0], ["M9", 523.48, 200.0], ["M9", 523.48, 206.0],
  ["M9", 523.48, 244.0], ["M9", 523.48, 250.0], ["M9", 523.48, 256.0],
  ["M9", 523.48, 294.0], ["M9", 523.48, 300.0], ["M9", 523.48, 306.0],
  ["M9", 566.68, 44.0], ["M9", 566.68, 50.0], ["M9", 566.68, 56.0],
  ["M9", 566.68, 94.0], ["M9", 566.68, 100.0], ["M9", 566.68, 106.0],
  ["M9", 566.68, 144.0], ["M9", 566.68, 150.0], ["M9", 566.68, 156.0],
  ["M9", 566.68, 194.0], ["M9", 566.68, 200.0], ["M9", 566.68, 206.0],
  ["M9", 566.68, 244.0], ["M9", 566.68, 250.0], ["M9", 566.68, 256.0],
  ["M9", 566.68, 294.0], ["M9", 566.68, 300.0], ["M9", 566.68, 306.0],
  ["M9", 609.88, 44.0], ["M9", 609.88, 50.0], ["M9", 609.88, 56.0],
  ["M9", 609.88, 94.0], ["M9", 609.88, 100.0], ["M9", 609.88, 106.0],
  ["M9", 609.88, 144.0], ["M9", 609.88, 150.0], ["M9", 609.88, 156.0],
  ["M9", 609.88, 194.0], ["M9", 609.88, 200.0], ["M9", 609.88, 206.0],
  ["M9", 609.88, 244.0], ["M9", 609.88, 250.0], ["M9", 609.88, 256.0],
  ["M9", 609.88, 294.0], ["M9", 609.88, 300.0], ["M9", 609.88, 306.0],
  ["M9", 653.08, 44.0], ["M9", 653.08, 50.0], ["M9", 653.08, 56.0],
  ["M9", 653.08, 94.0], ["M9", 653.08, 100.0], ["M9", 653.08, 106.0],
  ["M9", 653.08, 144.0], ["M9", 653.08, 150.0], ["M9", 653.08, 156.0],
  ["M9", 653.08, 194.0], ["M9", 653.08, 200.0], ["M9", 653.08, 206.0],
  ["M9", 653.08, 244.0], ["M9", 653.08, 250.0], ["M9", 653.08, 256.0],
  ["M9", 653.08, 294.0], ["M9", 653.08, 300.0], ["M9", 653.08, 306.0],
  ["M9", 696.28, 44.0], ["M9", 696.28, 50.0], ["M9", 696.28, 56.0],
  ["M9", 696.28, 94.0], ["M9", 696.28, 100.0], ["M9", 696.28, 106.0],
  ["M9", 696.28, 144.0], ["M9", 696.28, 150.0], ["M9", 696.28, 156.0],
  ["M9", 696.28, 194.0], ["M9", 696.28, 200.0], ["M9", 696.28, 206.0],
  ["M9", 696.28, 244.0], ["M9", 696.28, 250.0], ["M9", 696.28, 256.0],
  ["M9", 696.28, 294.0], ["M9", 696.28, 300.0], ["M9", 696.28, 306.0],
  ["M9", 739.48, 44.0], ["M9", 739.48, 50.0], ["M9", 739.48, 56.0],
  ["M9", 739.48, 94.0], ["M9", 739.48, 100.0], ["M9", 739.48, 106.0],
  ["M9", 739.48, 144.0], ["M9", 739.48, 150.0], ["M9", 739.48, 156.0],
  ["M9", 739.48, 194.0], ["M9", 739.48, 200.0], ["M9", 739.48, 206.0],
  ["M9", 739.48, 244.0], ["M9", 739.48, 250.0], ["M9", 739.48, 256.0],
  ["M9", 739.48, 294.0], ["M9", 739.48, 300.0], ["M9", 739.48, 306.0],
  ["M9", 782.68, 44.0], ["M9", 782.68, 50.0], ["M9", 782.68, 56.0],
  ["M9", 782.68, 94.0], ["M9", 782.68, 100.0], ["M9", 782.68, 106.0],
  ["M9", 782.68, 144.0], ["M9", 782.68, 150.0], ["M9", 782.68, 156.0],
  ["M9", 782.68, 194.0], ["M9", 782.68, 200.0], ["M9", 782.68, 206.0],
  ["M9", 782.68, 244.0], ["M9", 782.68, 250.0], ["M9", 782.68, 256.0],
  ["M9", 782.68, 294.0], ["M9", 782.68, 300.0], ["M9", 782.68, 306.0],
  ["M9", 825.88, 44.0], ["M9", 825.88, 50.0], ["M9", 825.88, 56.0],
  ["M9", 825.88, 94.0], ["M9", 825.88, 100.0], ["M9", 825.88, 106.0],
  ["M9", 825.88, 144.0], ["M9", 825.88, 150.0], ["M9", 825.88, 156.0],
  ["M9", 825.88, 194.0], ["M9", 825.88, 200.0], ["M9", 825.88, 206.0],
  ["M9", 825.88, 244.0], ["M9", 825.88, 250.0], ["M9", 825.88, 256.0],
  ["M9", 825.88, 294.0], ["M9", 825.88, 300.0], ["M9", 825.88, 306.0],
  ["M9", 869.08, 44.0], ["M9", 869.08, 50.0], ["M9", 869.08, 56.0],
  ["M9", 869.08, 94.0], ["M9", 869.08, 100.0], ["M9", 869.08, 106.0],
  ["M9", 869.08, 144.0], ["M9", 869.08, 150.0], ["M9", 869.08, 156.0],
  ["M9", 869.08, 194.0], ["M9", 869.08, 200.0], ["M9", 869.08, 206.0],
  ["M9", 869.08, 244.0], ["M9", 869.08, 250.0], ["M9", 869.08, 256.0],
  ["M9", 869.08, 294.0], ["M9", 869.08, 300.0], ["M9", 869.08, 306.0],
]

# Lockup latches at the end of the top's own chain segments
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each core chain passes from the top's own flops to head 0 through a lockup latch (scan_lockup_0 to scan_lockup_7), so that head 0's first flop, on another clock tree, takes the bit half a cycle later; the layout flow ends every chain's own segment in such a latch, so the fabric chain has one too, scan_lockup_8, before scan_out[8]"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ start an access alike and IDLE and BUSY start none, so only htrans[1] is read"
