# ------------------------------------------------------------------
# lisbon_nse.toml
# Top level sign-off configuration
# ------------------------------------------------------------------
include = "signoff/lisbon_nse.limits.toml"
design  = "design.json"

[files]
synth = "build/lisbon_nse/synth/1_synth.v"
odb   = "build/lisbon_nse/final/final.odb"
gds   = "build/lisbon_nse/final/final.gds"

# Kit memories
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/history_sram_model.sv"]

# Solver tile, hardened on its own, with the views and the sign-off run of
# its routed layout
[[macro]]
name   = "nse_tile"
lef    = "build/nse_tile/views/nse_tile.lef"
lib    = { slow = "build/nse_tile/views/nse_tile_slow.lib", typical = "build/nse_tile/views/nse_tile_typ.lib", fast = "build/nse_tile/views/nse_tile_fast.lib" }
gds    = "build/nse_tile/final/final.gds"
report = "build/signoff/nse_tile/report.json"

# Scan chains 12 to 15, stitched by the flow after global placement; 0 to 11
# run through the tiles
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop by its scan twin and stitches the top's four chains after global placement, so the RTL ties those scan outputs low"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/lisbon_nse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lisbon_nse_shift.sdc"]

# Test ports and shift-mode budgets, as derived in the specification
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes      = ["func"]
input_pct  = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 3.2]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Test-mode reset bypass
[[coverage.exclude]]
module = "nse_reset_sync"
text   = ["test_mode ?"]
reason = "the bench runs in functional mode with test_mode low; the bypass is exercised by the scan shift simulation of the netlists"

# Reserved bits of the source word
[[allow]]
what   = "unread_input"
names  = ["src_data[24]", "src_data[25]", "src_data[26]", "src_data[27]", "src_data[28]", "src_data[29]", "src_data[30]"]
reason = "bits 30 to 24 of a source word are reserved and ignored, as the interface specification states"

# Reset release
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage_q"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through the hub's two-stage reset synchronizer on clk, from which every clk reset tree starts"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_preset_sync.stage_q"]
modes  = ["func"]
reason = "presetn is asserted asynchronously and released through a two-stage reset synchronizer on pclk, which clears the APB slave and its side of the handshake"

# Reset views across the APB handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_preset_sync.stage_q[1]", "u_reset_sync.stage_q[1]"]
to     = ["u_apb.u_bank.u_preset_sync.meta_q", "u_apb.u_slave.u_clk_rst_sync.meta_q"]
reason = "each side of the handshake takes the other domain's released reset as a level through a two-flop nse_sync, whose output clears its own handshake flops synchronously"

# APB request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_slave.req", "u_apb.u_bank.ack"]
to     = ["u_apb.u_bank.u_req_sync.meta_q", "u_apb.u_slave.u_ack_sync.meta_q"]
reason = "req and ack are the four-phase levels of the handshake, each a flop of its own clock that reaches the other clock only through a two-flop nse_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_slave.req_addr", "u_apb.u_slave.req_wdata", "u_apb.u_slave.req_write"]
reason = "the request fields load only as req rises and stay unchanged until the next request, which waits for the synchronized ack to fall, and every clk register that they reach loads only while the synchronized req is high"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_bank.rsp_rdata", "u_apb.u_bank.rsp_error"]
to     = ["u_apb.u_slave.prdata", "u_apb.u_slave.pslverr"]
reason = "the response loads only at the edge where ack rises and stays unchanged until the next request is taken, and prdata and pslverr load it only while the synchronized ack is high"

# Committed views against the ones that make rebuilds
[[rebuilt]]
committed = "views/lisbon_nse/lisbon_nse.lef"
built     = "build/lisbon_nse/views/lisbon_nse.lef"

[[rebuilt]]
committed = "views/lisbon_nse/lisbon_nse_*.lib"
built     = "build/lisbon_nse/views/lisbon_nse_*.lib"

# Solve window of the workload run: from the clk edge before the first step
# tick to the edge that takes the 16th step's last result word, which comes
# after its last history write (scripts/power_window/power_window.py)
[power]
from_ns = 173314.09
to_ns   = 188986.39
