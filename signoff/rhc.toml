include = "signoff/rhc.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/flow/results/ihp-sg13g2/rhc/base"

[files]
synth = "$layout/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rhc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
# Port budgets outside the specification's modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["shot_in_valid", "shot_in_data*", "shot_out_ready", "ahb_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["shot_in_ready", "shot_out_valid", "shot_out_data*", "ahb_*"]
modes = ["shift"]
output_ns = [0.0, 3.5]

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through rhc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request$*"]
reason = "four-phase request from the AHB slave into the core (u_cdc.u_request_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge$*"]
reason = "four-phase acknowledge from the core back to the AHB slave (u_ahb.u_acknowledge_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2$*"]
reason = "core-out-of-reset flag into the AHB slave (u_ahb.u_core_ready_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_addr*", "u_ahb.request_write*", "u_ahb.request_size*", "u_ahb.request_wdata*"]
reason = "held by the slave from before the request rises until it is acknowledged; the core loads them only on an access that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_rdata*", "u_cdc.response_error*"]
reason = "loaded with the acknowledge and held until the next request; the slave reads them only after the synchronized acknowledge"

# Coverage
[[coverage.exclude]]
module = "rhc_ahb"
text = ["default: begin"]
reason = "the state register holds only its six encoded values"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells an active transfer (NONSEQ, SEQ) from IDLE and BUSY, and the slave treats SEQ as NONSEQ"
