include = ["signoff/nlm_top.limits.toml", "signoff/nlm_top_sources.toml"]
design = "designs/nlm_top.json"
patience = 4

[files]
synth = "build/nlm_top/synth/nlm_top.v"
def = "build/nlm_top/eco/nlm_top.def"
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

# Register port
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field is wider than 16 bits (PWR_TIMEOUT), and writes to unused bits are ignored"

# Clock-domain crossings
# In capture the reset pins drive their domains directly, and the tester
# holds them still while a pattern is captured.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_isp_n", "rst_cfg_n"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes a reset pin only between patterns"

[[crossing]]
scheme = "reset"
modes = ["func", "bypass"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_hist_reset_sync.stage1", "u_hist_reset_sync.stage2", "u_out_reset_sync.stage1", "u_out_reset_sync.stage2"]
reason = "asserted at once and released through two clk_core flops"

[[crossing]]
scheme = "reset"
modes = ["func", "bypass"]
from = ["rst_isp_n"]
to = ["u_isp_reset_sync.stage1", "u_isp_reset_sync.stage2"]
reason = "asserted at once and released through two clk_isp flops"

[[crossing]]
scheme = "reset"
modes = ["func", "bypass"]
from = ["rst_cfg_n"]
to = ["u_cfg_reset_sync.stage1", "u_cfg_reset_sync.stage2"]
reason = "asserted at once and released through two cfg_clk flops"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset_sync.stage2", "u_core_reset_sync.stage2"]
reason = "each domain's synchronized reset reaches the other domain through a two-flop synchronizer, which tells it that the first is alive"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_ack"]
to = ["u_pwr_ack_sync.stage1"]
reason = "board switch acknowledge, a level held until pwr_req changes"

[[crossing]]
scheme = "synchroniser"
from = ["core_configured", "u_bist.done", "tiles_on_status", "bist_busy_status", "u_input.frame_raw", "u_power.command_on", "u_power.command_request", "u_sequencer.command_ack", "u_sequencer.command_result", "u_core_alive_sync.stage2"]
reason = "single-bit levels between clk_core and cfg_clk, each held until the other side answers or for many cycles of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_to_core.request_toggle", "u_cfg_to_core.ack_toggle", "u_core_to_cfg.request_toggle", "u_core_to_cfg.ack_toggle"]
reason = "toggle handshakes of the word transfers; a toggle changes again only after its answer returns"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_to_core.word_held"]
reason = "configuration word held stable from the request toggle until its acknowledge, and taken by clk_core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_to_cfg.word_held"]
reason = "status word held stable from the request toggle until its acknowledge, and taken by cfg_clk only on the synchronized request"

# Power and static drop over the steady window of the workload run: the
# tiles computing rows 3 and 4 of the middle frame, the only rows whose 7x7
# window lies inside the frame, with frame 2's rows 0 and 1 arriving at the
# row burst and the pass-through toggling. The times come from
# `make power-window` (runs/power_1_0.rst).
[power]
from_ns = 21158
to_ns = 23716
