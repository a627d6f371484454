include = ["signoff/nlm_top.limits.toml", "signoff/nlm_top_sources.toml"]
design = "designs/nlm_top.json"
patience = 4

[files]
synth = "build/nlm_top/synth/nlm_top.v"
def = "build/nlm_top/route/nlm_top.def"
gds = "build/nlm_top/final/nlm_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nlm_top/func.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/nlm_top/bypass.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nlm_top/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlm_top/shift.sdc"]

# Scan ports outside shift: the specification gives them no budget, and the
# constraints hold them to 0.1 ns, which this entry states
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bypass", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Hardened tile and SRAMs
[[macro]]
name = "nlm_tile"
lef = "build/nlm_tile/abstract/nlm_tile.lef"
gds = "build/nlm_tile/gds/nlm_tile.gds"
lib = { slow = "build/nlm_tile/abstract/nlm_tile_slow.lib", typical = "build/nlm_tile/abstract/nlm_tile_typical.lib", fast = "build/nlm_tile/abstract/nlm_tile_fast.lib" }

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
reason = "top scan flops are swapped in after the floorplan and stitched after global placement"
