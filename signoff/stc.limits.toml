# stc: the space-time MMSE combiner macro. The specification's limits.
# Source: the requirements ("Targets", "Layers", "Throughput", "Size").
kind = "block"
kit = "ihp-sg13g2"
# Size. The requirements: about 32,000 standard cells as placed; sign-off's size ratio gives the "about".
cells = 32000

[timing]
# Longest bound on the clk_cfg <-> clk_core crossings and on rst_n: one core period.
max_delay_ns = 7.234

# Functional mode. Uncertainty is [hold, setup].
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.234
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Scan shift at 25 MHz, every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Port budgets, functional mode, against the mean clock arrival.
[[timing.port]]
name = "chip_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in functional mode, where they are timed at all: a quarter of the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Scan shift: every timed port, a quarter of the 40 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads of every port, clocks included, in every mode.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 25.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[limits]
ir_drop_pct = 2

# Throughput: one soft symbol every 36 core clocks, sustained, 16 users.
[[goal]]
figure = "bench_clocks_per_symbol"
max = 36.0

# Outline, fixed at RTL freeze: 4:1 at 53% starting utilisation, die 4309.44 x 1077.30 um.
[[goal]]
figure = "die_area_um2"
max = 4642560
