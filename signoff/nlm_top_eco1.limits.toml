# Ranomafana-NLM top level after ECO 1: limits from the specification, as the top's

kind = "block"
kit = "asap7"

# ceiling: twice the top's own 16,000 cells, tiles excluded
cells = 32000

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bypass", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_isp"]
modes = ["func", "bypass", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "bypass", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["clk_core", "clk_isp", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# histogram input, south edge
[[timing.port]]
name = ["hist_*"]
modes = ["func", "bypass", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# tagged output stream, north edge
[[timing.port]]
name = ["out_*"]
modes = ["func", "bypass", "capture"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# pass-through, west to east
[[timing.port]]
name = ["pt_*"]
modes = ["func", "bypass", "capture"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# register port and rail handshake
[[timing.port]]
name = ["cfg_*", "pwr_*"]
modes = ["func", "bypass", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and test ports in the other modes
[[timing.port]]
name = ["*"]
modes = ["func", "bypass", "capture"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Static drop: 3% of each rail at 1.25 times peak load, shared as 0.5% in the tile
# and 2.5% in the top, since the drops add. Drop scales with current, so at the
# peak workload the top's bar is 2.5 / 1.25.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

# one histogram per 32 cycles in each tile
[[goal]]
figure = "bench_tile_cycles_per_histogram"
max = 32.0

# one histogram per four cycles at the row burst
[[goal]]
figure = "bench_burst_cycles_per_histogram"
max = 4.0

# outline: eight tiles beside the spine at about 2:1, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 245000.0
