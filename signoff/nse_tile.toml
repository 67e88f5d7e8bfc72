# ------------------------------------------------------------------
# nse_tile.toml
# Solver tile sign-off configuration
# ------------------------------------------------------------------
include = "signoff/nse_tile.limits.toml"
design  = "designs/nse_tile.json"

[files]
synth = "build/nse_tile/synth/1_synth.v"
odb   = "build/nse_tile/final/final.odb"
gds   = "build/nse_tile/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/nse_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nse_tile_shift.sdc"]

# Port budgets, as derived in the specification
[[timing.port]]
name      = ["op_valid", "op_first", "op_last", "op_data*", "coef_data*"]
input_pct = [0, 50]

[[timing.port]]
name      = ["stall", "rd_sel*"]
input_pct = [0, 30]

[[timing.port]]
name       = ["rd_data*"]
output_pct = [0, 30]

[[timing.port]]
name       = ["scan_in*"]
input_pct  = [0, 80]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0, 80]

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 10
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

# Kit memories of the top, which the bench simulates around the tile
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/history_sram_model.sv"]

# Test-mode reset bypass
[[coverage.exclude]]
module = "nse_reset_sync"
text   = ["test_mode ?"]
reason = "the bench runs in functional mode with test_mode low; the bypass is exercised by the scan shift simulation of the netlists"

# Scan chains, stitched by the flow after global placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop by its scan twin and stitches two chains after global placement, so the RTL ties the scan outputs low"

# Tile reset, released through one retiming flop
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reset_sync.stage_q"]
modes  = ["func"]
reason = "the top drives rst_n from a retiming flop on clk at the tile's site, behind the hub's two-stage synchronizer, so its release is already synchronous and the tile retimes it once more"

# Committed views against the ones that make rebuilds
[[rebuilt]]
committed = "views/nse_tile/nse_tile.lef"
built     = "build/nse_tile/views/nse_tile.lef"

[[rebuilt]]
committed = "views/nse_tile/nse_tile_*.lib"
built     = "build/nse_tile/views/nse_tile_*.lib"

# Solve window of the workload run: from the clk edge before the first step
# tick to the edge that takes the 16th step's last result word, which comes
# after its last history write (scripts/power_window/power_window.py)
[power]
from_ns = 173314.09
to_ns   = 188986.39
