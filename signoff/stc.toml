# stc sign-off configuration: paths and lists that follow the implementation.
include = "signoff/stc.limits.toml"
design = "design.json"
# About 150,000 cells after the tree and repair: every tool's time-out times 4
patience = 4

# The flow's build folder (make's FLOW_BUILD); -D flow_build=... judges another
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/1_synth.v"
# The fill stage's database and GDS: the final layout with metal fill on Metal1 to Metal5 and TopMetal1
odb = "$flow_build/filled.odb"
gds = "$flow_build/filled.gds"

[[mode]]
name = "func"
sdc = ["flow/stc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/stc_shift.sdc"]

# The kit's functional SRAM cores behind the testbench's pin monitors
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_pins.sv", "tb/chip_buffer_sram.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/factor_bank_sram.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Scan chains and their ports are stitched by the flow after global placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted after synthesis: flops are swapped to scan flops at the floorplan and chains stitched after global placement"

# Register-port request into clk_core, and the acknowledge back into clk_cfg.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_if.request_in", "u_cfg_if.acknowledge_core"]
modes = ["func"]
reason = "4-phase handshake levels, each through a two-flop synchroniser in the receiving domain"

# Address, direction, write data and read data of the register port.
[[crossing]]
scheme = "qualified"
from = ["u_cfg_if.address_in", "u_cfg_if.write_in", "u_cfg_if.write_data_in", "u_cfg_if.read_data_core"]
modes = ["func"]
reason = "held stable while the request (or acknowledge) is high, and sampled only after its synchronised level is seen"

# Reset release in each domain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop synchroniser in each domain"

# Lock-up latches (sg13g2_dllrq_1) where a scan chain passes from one clock domain to the other
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lock-up latches between clk_cfg and clk_core on the chains; transparent while the launching clock is low, so shift holds across the domains"

# Committed hand-off views (make views-commit), held to the ones that make views writes from the final database
[[rebuilt]]
committed = "views/stc.lef"
built = "$flow_build/views/stc.lef"

[[rebuilt]]
committed = "views/stc_slow_1p08V_125C.lib"
built = "$flow_build/views/stc_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/stc_fast_1p32V_m40C.lib"
built = "$flow_build/views/stc_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/stc_shift_slow_1p08V_125C.lib"
built = "$flow_build/views/stc_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/stc_shift_fast_1p32V_m40C.lib"
built = "$flow_build/views/stc_shift_fast_1p32V_m40C.lib"

# Density rules on the filled GDS in every whole run. The extra rules stay out of make signoff (make drc-extra
# runs them alone before each release): in run D4, sign-off's drc with them on R11's filled GDS, alone on the
# machine, ended clean on every set in 4.1 h; set 0 (front-end, 181 rules) alone took 4.0 h and set 4
# (latch-up LU.c, LU.c1) 3.1 h, one core each, up to 8.6 GB a session. In make signoff that would more than
# double the 3.5 h run. The release leaves them out too (over 10,000 cells).
[decks]
density = true
extra_rules = false

# One more register stage on the rotation write-back: the bench's loop timing at the factor-bank pins fails
[[fault]]
patch = "tests/faults/loop_extra_stage.patch"
fails = "bench:run/test=workload"
