# stc sign-off configuration: paths and lists that follow the implementation.
include = "signoff/stc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/stc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/stc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan chains and their ports are stitched by the flow after global placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted after synthesis: flops are swapped to scan flops at the floorplan and chains stitched after global placement"

# Register-port request into clk_core.
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
modes = ["func"]
reason = "4-phase request from the clk_cfg requester, synchronised by two flops in clk_core"

# Register-port address, direction and write data, held by the requester while cfg_req is 1.
[[crossing]]
scheme = "qualified"
from = ["cfg_addr", "cfg_we", "cfg_wdata"]
modes = ["func"]
reason = "held by the requester while cfg_req is 1 and sampled only after the synchronised request"

# Reset release in each domain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop synchroniser in each domain"
