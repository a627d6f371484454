# Ranomafana-NLM tile: limits from the specification

kind = "block"
kit = "asap7"

# ceiling: twice the planned 26,000 cells
cells = 52000

# functional and capture clock
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Static drop: 3% of each rail at 1.25 times peak load, shared as 0.5% in the tile
# and 2.5% in the top, since the drops add. The top carries every tile's current
# laterally to the bump columns, while the tile's grid spreads its own current
# within 150 um. Drop scales with current, so at the peak workload the tile's bar
# is 0.5 / 1.25.
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at peak load: 4.0 mW for a 256x128 and 1.5 mW for a 256x32.
# Liberty already gives each macro about 2.8 mW with a running clock, so a 256x128
# gets the remaining 1.2 mW, and a 256x32, already above 1.5 mW, gets nothing.
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 1.2 }

# one histogram per 32 cycles in each tile
[[goal]]
figure = "bench_tile_cycles_per_histogram"
max = 32.0

# outline at 53% starting utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 25000.0
