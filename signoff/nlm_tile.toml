include = "signoff/nlm_tile.limits.toml"
design = "designs/nlm_tile.json"

[files]
synth = "build/nlm_tile/synth/nlm_tile.v"
def = "build/nlm_tile/eco/nlm_tile.def"
gds = "build/nlm_tile/gds/nlm_tile.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nlm_tile/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nlm_tile/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlm_tile/shift.sdc"]

# Tile port budgets, derived in the functional constraints
[[timing.port]]
name = ["in_*", "res_ready", "bist_start", "rst_n", "scan_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["in_ready", "res_*", "bist_busy", "bist_done", "bist_fail*", "scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power and static drop over the steady window of the workload run: the
# tiles computing rows 3 and 4 of the middle frame, the only rows whose 7x7
# window lies inside the frame, with frame 2's rows 0 and 1 arriving at the
# row burst and the pass-through toggling. The times come from
# `make power-window` (runs/power_1_0.rst).
[power]
from_ns = 21158
to_ns = 23716
