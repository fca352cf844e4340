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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the chains; the RTL ties scan_out and leaves scan_in unread"

# Crossings of the bridge between fabric_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer at the west edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives each reset as a synchronous input"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fabric.request_toggle", "u_bridge_core.answer_toggle"]
reason = "the request and answer toggles each pass a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage_3", "fabric_srst_n"]
reason = "each half of the bridge sees the other domain's reset through a two-stage synchronizer"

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
# Each rail's bumps stand on its own M9 straps, on every second strap of the net (43.2 um apart)
# and in rows 50 um apart, VSS offset from VDD by half a pitch each way. A bump feeds the grid
# at three points along its strap across the 16 um pad, never over the whole strap. The points
# follow the top's M9 straps (1.6 um wide, pairs every 21.6 um from the core's west edge) and a
# die of 897.5 x 320.2 um, so they move with the floorplan.
[power]
mode = "func"
sources.VDD = [
  ["M9", 27.48, 19.0], ["M9", 27.48, 25.0], ["M9", 27.48, 31.0],
  ["M9", 27.48, 69.0], ["M9", 27.48, 75.0], ["M9", 27.48, 81.0],
  ["M9", 27.48, 119.0], ["M9", 27.48, 125.0], ["M9", 27.48, 131.0],
  ["M9", 27.48, 169.0], ["M9", 27.48, 175.0], ["M9", 27.48, 181.0],
  ["M9", 27.48, 219.0], ["M9", 27.48, 225.0], ["M9", 27.48, 231.0],
  ["M9", 27.48, 269.0], ["M9", 27.48, 275.0], ["M9", 27.48, 281.0],
  ["M9", 70.68, 19.0], ["M9", 70.68, 25.0], ["M9", 70.68, 31.0],
  ["M9", 70.68, 69.0], ["M9", 70.68, 75.0], ["M9", 70.68, 81.0],
  ["M9", 70.68, 119.0], ["M9", 70.68, 125.0], ["M9", 70.68, 131.0],
  ["M9", 70.68, 169.0], ["M9", 70.68, 175.0], ["M9", 70.68, 181.0],
  ["M9", 70.68, 219.0], ["M9", 70.68, 225.0], ["M9", 70.68, 231.0],
  ["M9", 70.68, 269.0], ["M9", 70.68, 275.0], ["M9", 70.68, 281.0],
  ["M9", 113.88, 19.0], ["M9", 113.88, 25.0], ["M9", 113.88, 31.0],
  ["M9", 113.88, 69.0], ["M9", 113.88, 75.0], ["M9", 113.88, 81.0],
  ["M9", 113.88, 119.0], ["M9", 113.88, 125.0], ["M9", 113.88, 131.0],
  ["M9", 113.88, 169.0], ["M9", 113.88, 175.0], ["M9", 113.88, 181.0],
  ["M9", 113.88, 219.0], ["M9", 113.88, 225.0], ["M9", 113.88, 231.0],
  ["M9", 113.88, 269.0], ["M9", 113.88, 275.0], ["M9", 113.88, 281.0],
  ["M9", 157.08, 19.0], ["M9", 157.08, 25.0], ["M9", 157.08, 31.0],
  ["M9", 157.08, 69.0], ["M9", 157.08, 75.0], ["M9", 157.08, 81.0],
  ["M9", 157.08, 119.0], ["M9", 157.08, 125.0], ["M9", 157.08, 131.0],
  ["M9", 157.08, 169.0], ["M9", 157.08, 175.0], ["M9", 157.08, 181.0],
  ["M9", 157.08, 219.0], ["M9", 157.08, 225.0], ["M9", 157.08, 231.0],
  ["M9", 157.08, 269.0], ["M9", 157.08, 275.0], ["M9", 157.08, 281.0],
  ["M9", 200.28, 19.0], ["M9", 200.28, 25.0], ["M9", 200.28, 31.0],
  ["M9", 200.28, 69.0], ["M9", 200.28, 75.0], ["M9", 200.28, 81.0],
  ["M9", 200.28, 119.0], ["M9", 200.28, 125.0], ["M9", 200.28, 131.0],
  ["M9", 200.28, 169.0], ["M9", 200.28, 175.0], ["M9", 200.28, 181.0],
  ["M9", 200.28, 219.0], ["M9", 200.28, 225.0], ["M9", 200.28, 231.0],
  ["M9", 200.28, 269.0], ["M9", 200.28, 275.0], ["M9", 200.28, 281.0],
  ["M9", 243.48, 19.0], ["M9", 243.48, 25.0], ["M9", 243.48, 31.0],
  ["M9", 243.48, 69.0], ["M9", 243.48, 75.0], ["M9", 243.48, 81.0],
  ["M9", 243.48, 119.0], ["M9", 243.48, 125.0], ["M9", 243.48, 131.0],
  ["M9", 243.48, 169.0], ["M9", 243.48, 175.0], ["M9", 243.48, 181.0],
  ["M9", 243.48, 219.0], ["M9", 243.48, 225.0], ["M9", 243.48, 231.0],
  ["M9", 243.48, 269.0], ["M9", 243.48, 275.0], ["M9", 243.48, 281.0],
  ["M9", 286.68, 19.0], ["M9", 286.68, 25.0], ["M9", 286.68, 31.0],
  ["M9", 286.68, 69.0], ["M9", 286.68, 75.0], ["M9", 286.68, 81.0],
  ["M9", 286.68, 119.0], ["M9", 286.68, 125.0], ["M9", 286.68, 131.0],
  ["M9", 286.68, 169.0], ["M9", 286.68, 175.0], ["M9", 286.68, 181.0],
  ["M9", 286.68, 219.0], ["M9", 286.68, 225.0], ["M9", 286.68, 231.0],
  ["M9", 286.68, 269.0], ["M9", 286.68, 275.0], ["M9", 286.68, 281.0],
  ["M9", 329.88, 19.0], ["M9", 329.88, 25.0], ["M9", 329.88, 31.0],
  ["M9", 329.88, 69.0], ["M9", 329.88, 75.0], ["M9", 329.88, 81.0],
  ["M9", 329.88, 119.0], ["M9", 329.88, 125.0], ["M9", 329.88, 131.0],
  ["M9", 329.88, 169.0], ["M9", 329.88, 175.0], ["M9", 329.88, 181.0],
  ["M9", 329.88, 219.0], ["M9", 329.88, 225.0], ["M9", 329.88, 231.0],
  ["M9", 329.88, 269.0], ["M9", 329.88, 275.0], ["M9", 329.88, 281.0],
  ["M9", 373.08, 19.0], ["M9", 373.08, 25.0], ["M9", 373.08, 31.0],
  ["M9", 373.08, 69.0], ["M9", 373.08, 75.0], ["M9", 373.08, 81.0],
  ["M9", 373.08, 119.0], ["M9", 373.08, 125.0], ["M9", 373.08, 131.0],
  ["M9", 373.08, 169.0], ["M9", 373.08, 175.0], ["M9", 373.08, 181.0],
  ["M9", 373.08, 219.0], ["M9", 373.08, 225.0], ["M9", 373.08, 231.0],
  ["M9", 373.08, 269.0], ["M9", 373.08, 275.0], ["M9", 373.08, 281.0],
  ["M9", 416.28, 19.0], ["M9", 416.28, 25.0], ["M9", 416.28, 31.0],
  ["M9", 416.28, 69.0], ["M9", 416.28, 75.0], ["M9", 416.28, 81.0],
  ["M9", 416.28, 119.0], ["M9", 416.28, 125.0], ["M9", 416.28, 131.0],
  ["M9", 416.28, 169.0], ["M9", 416.28, 175.0], ["M9", 416.28, 181.0],
  ["M9", 416.28, 219.0], ["M9", 416.28, 225.0], ["M9", 416.28, 231.0],
  ["M9", 416.28, 269.0], ["M9", 416.28, 275.0], ["M9", 416.28, 281.0],
  ["M9", 459.48, 19.0], ["M9", 459.48, 25.0], ["M9", 459.48, 31.0],
  ["M9", 459.48, 69.0], ["M9", 459.48, 75.0], ["M9", 459.48, 81.0],
  ["M9", 459.48, 119.0], ["M9", 459.48, 125.0], ["M9", 459.48, 131.0],
  ["M9", 459.48, 169.0], ["M9", 459.48, 175.0], ["M9", 459.48, 181.0],
  ["M9", 459.48, 219.0], ["M9", 459.48, 225.0], ["M9", 459.48, 231.0],
  ["M9", 459.48, 269.0], ["M9", 459.48, 275.0], ["M9", 459.48, 281.0],
  ["M9", 502.68, 19.0], ["M9", 502.68, 25.0], ["M9", 502.68, 31.0],
  ["M9", 502.68, 69.0], ["M9", 502.68, 75.0], ["M9", 502.68, 81.0],
  ["M9", 502.68, 119.0], ["M9", 502.68, 125.0], ["M9", 502.68, 131.0],
  ["M9", 502.68, 169.0], ["M9", 502.68, 175.0], ["M9", 502.68, 181.0],
  ["M9", 502.68, 219.0], ["M9", 502.68, 225.0], ["M9", 502.68, 231.0],
  ["M9", 502.68, 269.0], ["M9", 502.68, 275.0], ["M9", 502.68, 281.0],
  ["M9", 545.88, 19.0], ["M9", 545.88, 25.0], ["M9", 545.88, 31.0],
  ["M9", 545.88, 69.0], ["M9", 545.88, 75.0], ["M9", 545.88, 81.0],
  ["M9", 545.88, 119.0], ["M9", 545.88, 125.0], ["M9", 545.88, 131.0],
  ["M9", 545.88, 169.0], ["M9", 545.88, 175.0], ["M9", 545.88, 181.0],
  ["M9", 545.88, 219.0], ["M9", 545.88, 225.0], ["M9", 545.88, 231.0],
  ["M9", 545.88, 269.0], ["M9", 545.88, 275.0], ["M9", 545.88, 281.0],
  ["M9", 589.08, 19.0], ["M9", 589.08, 25.0], ["M9", 589.08, 31.0],
  ["M9", 589.08, 69.0], ["M9", 589.08, 75.0], ["M9", 589.08, 81.0],
  ["M9", 589.08, 119.0], ["M9", 589.08, 125.0], ["M9", 589.08, 131.0],
  ["M9", 589.08, 169.0], ["M9", 589.08, 175.0], ["M9", 589.08, 181.0],
  ["M9", 589.08, 219.0], ["M9", 589.08, 225.0], ["M9", 589.08, 231.0],
  ["M9", 589.08, 269.0], ["M9", 589.08, 275.0], ["M9", 589.08, 281.0],
  ["M9", 632.28, 19.0], ["M9", 632.28, 25.0], ["M9", 632.28, 31.0],
  ["M9", 632.28, 69.0], ["M9", 632.28, 75.0], ["M9", 632.28, 81.0],
  ["M9", 632.28, 119.0], ["M9", 632.28, 125.0], ["M9", 632.28, 131.0],
  ["M9", 632.28, 169.0], ["M9", 632.28, 175.0], ["M9", 632.28, 181.0],
  ["M9", 632.28, 219.0], ["M9", 632.28, 225.0], ["M9", 632.28, 231.0],
  ["M9", 632.28, 269.0], ["M9", 632.28, 275.0], ["M9", 632.28, 281.0],
  ["M9", 675.48, 19.0], ["M9", 675.48, 25.0], ["M9", 675.48, 31.0],
  ["M9", 675.48, 69.0], ["M9", 675.48, 75.0], ["M9", 675.48, 81.0],
  ["M9", 675.48, 119.0], ["M9", 675.48, 125.0], ["M9", 675.48, 131.0],
  ["M9", 675.48, 169.0], ["M9", 675.48, 175.0], ["M9", 675.48, 181.0],
  ["M9", 675.48, 219.0], ["M9", 675.48, 225.0], ["M9", 675.48, 231.0],
  ["M9", 675.48, 269.0], ["M9", 675.48, 275.0], ["M9", 675.48, 281.0],
  ["M9", 718.68, 19.0], ["M9", 718.68, 25.0], ["M9", 718.68, 31.0],
  ["M9", 718.68, 69.0], ["M9", 718.68, 75.0], ["M9", 718.68, 81.0],
  ["M9", 718.68, 119.0], ["M9", 718.68, 125.0], ["M9", 718.68, 131.0],
  ["M9", 718.68, 169.0], ["M9", 718.68, 175.0], ["M9", 718.68, 181.0],
  ["M9", 718.68, 219.0], ["M9", 718.68, 225.0], ["M9", 718.68, 231.0],
  ["M9", 718.68, 269.0], ["M9", 718.68, 275.0], ["M9", 718.68, 281.0],
  ["M9", 761.88, 19.0], ["M9", 761.88, 25.0], ["M9", 761.88, 31.0],
  ["M9", 761.88, 69.0], ["M9", 761.88, 75.0], ["M9", 761.88, 81.0],
  ["M9", 761.88, 119.0], ["M9", 761.88, 125.0], ["M9", 761.88, 131.0],
  ["M9", 761.88, 169.0], ["M9", 761.88, 175.0], ["M9", 761.88, 181.0],
  ["M9", 761.88, 219.0], ["M9", 761.88, 225.0], ["M9", 761.88, 231.0],
  ["M9", 761.88, 269.0], ["M9", 761.88, 275.0], ["M9", 761.88, 281.0],
  ["M9", 805.08, 19.0], ["M9", 805.08, 25.0], ["M9", 805.08, 31.0],
  ["M9", 805.08, 69.0], ["M9", 805.08, 75.0], ["M9", 805.08, 81.0],
  ["M9", 805.08, 119.0], ["M9", 805.08, 125.0], ["M9", 805.08, 131.0],
  ["M9", 805.08, 169.0], ["M9", 805.08, 175.0], ["M9", 805.08, 181.0],
  ["M9", 805.08, 219.0], ["M9", 805.08, 225.0], ["M9", 805.08, 231.0],
  ["M9", 805.08, 269.0], ["M9", 805.08, 275.0], ["M9", 805.08, 281.0],
  ["M9", 848.28, 19.0], ["M9", 848.28, 25.0], ["M9", 848.28, 31.0],
  ["M9", 848.28, 69.0], ["M9", 848.28, 75.0], ["M9", 848.28, 81.0],
  ["M9", 848.28, 119.0], ["M9", 848.28, 125.0], ["M9", 848.28, 131.0],
  ["M9", 848.28, 169.0], ["M9", 848.28, 175.0], ["M9", 848.28, 181.0],
  ["M9", 848.28, 219.0], ["M9", 848.28, 225.0], ["M9", 848.28, 231.0],
  ["M9", 848.28, 269.0], ["M9", 848.28, 275.0], ["M9", 848.28, 281.0],
]
sources.VSS = [
  ["M9", 52.28, 44.0], ["M9", 52.28, 50.0], ["M9", 52.28, 56.0],
  ["M9", 52.28, 94.0], ["M9", 52.28, 100.0], ["M9", 52.28, 106.0],
  ["M9", 52.28, 144.0], ["M9", 52.28, 150.0], ["M9", 52.28, 156.0],
  ["M9", 52.28, 194.0], ["M9", 52.28, 200.0], ["M9", 52.28, 206.0],
  ["M9", 52.28, 244.0], ["M9", 52.28, 250.0], ["M9", 52.28, 256.0],
  ["M9", 52.28, 294.0], ["M9", 52.28, 300.0], ["M9", 52.28, 306.0],
  ["M9", 95.48, 44.0], ["M9", 95.48, 50.0], ["M9", 95.48, 56.0],
  ["M9", 95.48, 94.0], ["M9", 95.48, 100.0], ["M9", 95.48, 106.0],
  ["M9", 95.48, 144.0], ["M9", 95.48, 150.0], ["M9", 95.48, 156.0],
  ["M9", 95.48, 194.0], ["M9", 95.48, 200.0], ["M9", 95.48, 206.0],
  ["M9", 95.48, 244.0], ["M9", 95.48, 250.0], ["M9", 95.48, 256.0],
  ["M9", 95.48, 294.0], ["M9", 95.48, 300.0], ["M9", 95.48, 306.0],
  ["M9", 138.68, 44.0], ["M9", 138.68, 50.0], ["M9", 138.68, 56.0],
  ["M9", 138.68, 94.0], ["M9", 138.68, 100.0], ["M9", 138.68, 106.0],
  ["M9", 138.68, 144.0], ["M9", 138.68, 150.0], ["M9", 138.68, 156.0],
  ["M9", 138.68, 194.0], ["M9", 138.68, 200.0], ["M9", 138.68, 206.0],
  ["M9", 138.68, 244.0], ["M9", 138.68, 250.0], ["M9", 138.68, 256.0],
  ["M9", 138.68, 294.0], ["M9", 138.68, 300.0], ["M9", 138.68, 306.0],
  ["M9", 181.88, 44.0], ["M9", 181.88, 50.0], ["M9", 181.88, 56.0],
  ["M9", 181.88, 94.0], ["M9", 181.88, 100.0], ["M9", 181.88, 106.0],
  ["M9", 181.88, 144.0], ["M9", 181.88, 150.0], ["M9", 181.88, 156.0],
  ["M9", 181.88, 194.0], ["M9", 181.88, 200.0], ["M9", 181.88, 206.0],
  ["M9", 181.88, 244.0], ["M9", 181.88, 250.0], ["M9", 181.88, 256.0],
  ["M9", 181.88, 294.0], ["M9", 181.88, 300.0], ["M9", 181.88, 306.0],
  ["M9", 225.08, 44.0], ["M9", 225.08, 50.0], ["M9", 225.08, 56.0],
  ["M9", 225.08, 94.0], ["M9", 225.08, 100.0], ["M9", 225.08, 106.0],
  ["M9", 225.08, 144.0], ["M9", 225.08, 150.0], ["M9", 225.08, 156.0],
  ["M9", 225.08, 194.0], ["M9", 225.08, 200.0], ["M9", 225.08, 206.0],
  ["M9", 225.08, 244.0], ["M9", 225.08, 250.0], ["M9", 225.08, 256.0],
  ["M9", 225.08, 294.0], ["M9", 225.08, 300.0], ["M9", 225.08, 306.0],
  ["M9", 268.28, 44.0], ["M9", 268.28, 50.0], ["M9", 268.28, 56.0],
  ["M9", 268.28, 94.0], ["M9", 268.28, 100.0], ["M9", 268.28, 106.0],
  ["M9", 268.28, 144.0], ["M9", 268.28, 150.0], ["M9", 268.28, 156.0],
  ["M9", 268.28, 194.0], ["M9", 268.28, 200.0], ["M9", 268.28, 206.0],
  ["M9", 268.28, 244.0], ["M9", 268.28, 250.0], ["M9", 268.28, 256.0],
  ["M9", 268.28, 294.0], ["M9", 268.28, 300.0], ["M9", 268.28, 306.0],
  ["M9", 311.48, 44.0], ["M9", 311.48, 50.0], ["M9", 311.48, 56.0],
  ["M9", 311.48, 94.0], ["M9", 311.48, 100.0], ["M9", 311.48, 106.0],
  ["M9", 311.48, 144.0], ["M9", 311.48, 150.0], ["M9", 311.48, 156.0],
  ["M9", 311.48, 194.0], ["M9", 311.48, 200.0], ["M9", 311.48, 206.0],
  ["M9", 311.48, 244.0], ["M9", 311.48, 250.0], ["M9", 311.48, 256.0],
  ["M9", 311.48, 294.0], ["M9", 311.48, 300.0], ["M9", 311.48, 306.0],
  ["M9", 354.68, 44.0], ["M9", 354.68, 50.0], ["M9", 354.68, 56.0],
  ["M9", 354.68, 94.0], ["M9", 354.68, 100.0], ["M9", 354.68, 106.0],
  ["M9", 354.68, 144.0], ["M9", 354.68, 150.0], ["M9", 354.68, 156.0],
  ["M9", 354.68, 194.0], ["M9", 354.68, 200.0], ["M9", 354.68, 206.0],
  ["M9", 354.68, 244.0], ["M9", 354.68, 250.0], ["M9", 354.68, 256.0],
  ["M9", 354.68, 294.0], ["M9", 354.68, 300.0], ["M9", 354.68, 306.0],
  ["M9", 397.88, 44.0], ["M9", 397.88, 50.0], ["M9", 397.88, 56.0],
  ["M9", 397.88, 94.0], ["M9", 397.88, 100.0], ["M9", 397.88, 106.0],
  ["M9", 397.88, 144.0], ["M9", 397.88, 150.0], ["M9", 397.88, 156.0],
  ["M9", 397.88, 194.0], ["M9", 397.88, 200.0], ["M9", 397.88, 206.0],
  ["M9", 397.88, 244.0], ["M9", 397.88, 250.0], ["M9", 397.88, 256.0],
  ["M9", 397.88, 294.0], ["M9", 397.88, 300.0], ["M9", 397.88, 306.0],
  ["M9", 441.08, 44.0], ["M9", 441.08, 50.0], ["M9", 441.08, 56.0],
  ["M9", 441.08, 94.0], ["M9", 441.08, 100.0], ["M9", 441.08, 106.0],
  ["M9", 441.08, 144.0], ["M9", 441.08, 150.0], ["M9", 441.08, 156.0],
  ["M9", 441.08, 194.0], ["M9", 441.08, 200.0], ["M9", 441.08, 206.0],
  ["M9", 441.08, 244.0], ["M9", 441.08, 250.0], ["M9", 441.08, 256.0],
  ["M9", 441.08, 294.0], ["M9", 441.08, 300.0], ["M9", 441.08, 306.0],
  ["M9", 484.28, 44.0], ["M9", 484.28, 50.0], ["M9", 484.28, 56.0],
  ["M9", 484.28, 94.0], ["M9", 484.28, 100.0], ["M9", 484.28, 106.0],
  ["M9", 484.28, 144.0], ["M9", 484.28, 150.0], ["M9", 484.28, 156.0],
  ["M9", 484.28, 194.0], ["M9", 484.28, 200.0], ["M9", 484.28, 206.0],
  ["M9", 484.28, 244.0], ["M9", 484.28, 250.0], ["M9", 484.28, 256.0],
  ["M9", 484.28, 294.0], ["M9", 484.28, 300.0], ["M9", 484.28, 306.0],
  ["M9", 527.48, 44.0], ["M9", 527.48, 50.0], ["M9", 527.48, 56.0],
  ["M9", 527.48, 94.0], ["M9", 527.48, 100.0], ["M9", 527.48, 106.0],
  ["M9", 527.48, 144.0], ["M9", 527.48, 150.0], ["M9", 527.48, 156.0],
  ["M9", 527.48, 194.0], ["M9", 527.48, 200.0], ["M9", 527.48, 206.0],
  ["M9", 527.48, 244.0], ["M9", 527.48, 250.0], ["M9", 527.48, 256.0],
  ["M9", 527.48, 294.0], ["M9", 527.48, 300.0], ["M9", 527.48, 306.0],
  ["M9", 570.68, 44.0], ["M9", 570.68, 50.0], ["M9", 570.68, 56.0],
  ["M9", 570.68, 94.0], ["M9", 570.68, 100.0], ["M9", 570.68, 106.0],
  ["M9", 570.68, 144.0], ["M9", 570.68, 150.0], ["M9", 570.68, 156.0],
  ["M9", 570.68, 194.0], ["M9", 570.68, 200.0], ["M9", 570.68, 206.0],
  ["M9", 570.68, 244.0], ["M9", 570.68, 250.0], ["M9", 570.68, 256.0],
  ["M9", 570.68, 294.0], ["M9", 570.68, 300.0], ["M9", 570.68, 306.0],
  ["M9", 613.88, 44.0], ["M9", 613.88, 50.0], ["M9", 613.88, 56.0],
  ["M9", 613.88, 94.0], ["M9", 613.88, 100.0], ["M9", 613.88, 106.0],
  ["M9", 613.88, 144.0], ["M9", 613.88, 150.0], ["M9", 613.88, 156.0],
  ["M9", 613.88, 194.0], ["M9", 613.88, 200.0], ["M9", 613.88, 206.0],
  ["M9", 613.88, 244.0], ["M9", 613.88, 250.0], ["M9", 613.88, 256.0],
  ["M9", 613.88, 294.0], ["M9", 613.88, 300.0], ["M9", 613.88, 306.0],
  ["M9", 657.08, 44.0], ["M9", 657.08, 50.0], ["M9", 657.08, 56.0],
  ["M9", 657.08, 94.0], ["M9", 657.08, 100.0], ["M9", 657.08, 106.0],
  ["M9", 657.08, 144.0], ["M9", 657.08, 150.0], ["M9", 657.08, 156.0],
  ["M9", 657.08, 194.0], ["M9", 657.08, 200.0], ["M9", 657.08, 206.0],
  ["M9", 657.08, 244.0], ["M9", 657.08, 250.0], ["M9", 657.08, 256.0],
  ["M9", 657.08, 294.0], ["M9", 657.08, 300.0], ["M9", 657.08, 306.0],
  ["M9", 700.28, 44.0], ["M9", 700.28, 50.0], ["M9", 700.28, 56.0],
  ["M9", 700.28, 94.0], ["M9", 700.28, 100.0], ["M9", 700.28, 106.0],
  ["M9", 700.28, 144.0], ["M9", 700.28, 150.0], ["M9", 700.28, 156.0],
  ["M9", 700.28, 194.0], ["M9", 700.28, 200.0], ["M9", 700.28, 206.0],
  ["M9", 700.28, 244.0], ["M9", 700.28, 250.0], ["M9", 700.28, 256.0],
  ["M9", 700.28, 294.0], ["M9", 700.28, 300.0], ["M9", 700.28, 306.0],
  ["M9", 743.48, 44.0], ["M9", 743.48, 50.0], ["M9", 743.48, 56.0],
  ["M9", 743.48, 94.0], ["M9", 743.48, 100.0], ["M9", 743.48, 106.0],
  ["M9", 743.48, 144.0], ["M9", 743.48, 150.0], ["M9", 743.48, 156.0],
  ["M9", 743.48, 194.0], ["M9", 743.48, 200.0], ["M9", 743.48, 206.0],
  ["M9", 743.48, 244.0], ["M9", 743.48, 250.0], ["M9", 743.48, 256.0],
  ["M9", 743.48, 294.0], ["M9", 743.48, 300.0], ["M9", 743.48, 306.0],
  ["M9", 786.68, 44.0], ["M9", 786.68, 50.0], ["M9", 786.68, 56.0],
  ["M9", 786.68, 94.0], ["M9", 786.68, 100.0], ["M9", 786.68, 106.0],
  ["M9", 786.68, 144.0], ["M9", 786.68, 150.0], ["M9", 786.68, 156.0],
  ["M9", 786.68, 194.0], ["M9", 786.68, 200.0], ["M9", 786.68, 206.0],
  ["M9", 786.68, 244.0], ["M9", 786.68, 250.0], ["M9", 786.68, 256.0],
  ["M9", 786.68, 294.0], ["M9", 786.68, 300.0], ["M9", 786.68, 306.0],
  ["M9", 829.88, 44.0], ["M9", 829.88, 50.0], ["M9", 829.88, 56.0],
  ["M9", 829.88, 94.0], ["M9", 829.88, 100.0], ["M9", 829.88, 106.0],
  ["M9", 829.88, 144.0], ["M9", 829.88, 150.0], ["M9", 829.88, 156.0],
  ["M9", 829.88, 194.0], ["M9", 829.88, 200.0], ["M9", 829.88, 206.0],
  ["M9", 829.88, 244.0], ["M9", 829.88, 250.0], ["M9", 829.88, 256.0],
  ["M9", 829.88, 294.0], ["M9", 829.88, 300.0], ["M9", 829.88, 306.0],
  ["M9", 873.08, 44.0], ["M9", 873.08, 50.0], ["M9", 873.08, 56.0],
  ["M9", 873.08, 94.0], ["M9", 873.08, 100.0], ["M9", 873.08, 106.0],
  ["M9", 873.08, 144.0], ["M9", 873.08, 150.0], ["M9", 873.08, 156.0],
  ["M9", 873.08, 194.0], ["M9", 873.08, 200.0], ["M9", 873.08, 206.0],
  ["M9", 873.08, 244.0], ["M9", 873.08, 250.0], ["M9", 873.08, 256.0],
  ["M9", 873.08, 294.0], ["M9", 873.08, 300.0], ["M9", 873.08, 306.0],
]

# Lockup latches ahead of the first head
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each core chain passes from the top's own flops to head 0 through a lockup latch, so that head 0's first flop, on another clock tree, takes the bit half a cycle later"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ start an access alike and IDLE and BUSY start none, so only htrans[1] is read"
