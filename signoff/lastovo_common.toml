# Macros, crossings and scan of every Lastovo configuration

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "core reset, sampled for assertion and release alike by the two-stage u_rst_sync, whose second stage and mask_hold mask the stream handshakes and whose third_stage resets the core"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
reason = "register-port reset, sampled for assertion and release alike by the two-stage u_reg_rst_sync, whose second stage and mask_hold mask reg_ack and reg_rdata and whose third_stage resets the front end"

# Register port into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request*"]
reason = "request level of the four-phase handshake, sampled by u_regport.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_we*", "u_regport.held_addr*", "u_regport.held_wdata*"]
reason = "held from the request until the acknowledge, and read by the core only while the synchronized request is high"

# Register port back into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.done*"]
reason = "completion level of the access, sampled by u_regport.u_done_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_ready*"]
reason = "core readiness after a core reset, a slow level sampled by u_regport.u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_read_data*"]
reason = "held from the completion until the next access, and loaded into reg_clk only on the synchronized completion"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during layout, and functional mode holds scan_en at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from reg_clk to clk flip-flops"
