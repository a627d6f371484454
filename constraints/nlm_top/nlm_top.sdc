# nlm_top constraints, shared by the mode files

if {![info exists ::nlm_mode]} {
    set ::nlm_mode func
}
set shift_mode [expr {$::nlm_mode eq "shift"}]

# Clocks
if {$shift_mode} {
    set core_period 10000
    set isp_period 10000
    set core_setup_margin 300
    set isp_setup_margin 300
} else {
    set core_period 1000
    set isp_period 1250
    set core_setup_margin 30
    set isp_setup_margin 37.5
}
set cfg_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_isp -period $isp_period [get_ports clk_isp]
set_clock_uncertainty -setup $isp_setup_margin [get_clocks clk_isp]
set_clock_uncertainty -hold 8 [get_clocks clk_isp]

create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins, held by the tester in every mode
# The layout mode holds neither, so that repair after the clock tree sees the shift paths
# between scan flops beside the functional ones, at the functional clocks.
set test_on [expr {$::nlm_mode in {shift capture}}]
if {$::nlm_mode ne "layout"} {
    # test_mode selects the scan clocks, reset bypass and open clamps in shift and capture only.
    set_case_analysis $test_on [get_ports test_mode]
    # scan_en is high only while the chains shift.
    set_case_analysis $shift_mode [get_ports scan_en]
}

# Tile outputs in bypass
if {$::nlm_mode eq "bypass"} {
    # The clamps are closed while VDD_NLM is off, so nothing from a tile reaches out_ or scan_out.
    # The tile clock is stopped by its gate's enable register, which case analysis cannot follow,
    # so the paths into the tiles stay timed as in func.
    set_case_analysis 0 [get_pins -hierarchical {*u_clamp*/B *u_ready_clamp*/B}]
}

# Board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# Hold each output pin to the kit's own input slew limit, so that the long wires
# from the spine to the edge pins are buffered like any other net.
set_max_transition 320 [all_outputs]

source /opt/signoff/sdc.tcl

# Port groups
set hist_in   [get_ports {hist_data[*] hist_valid hist_sof}]
set hist_out  [get_ports hist_ready]
set out_in    [get_ports out_ready]
set out_out   [get_ports {out_data[*] out_valid out_last out_raw out_row[*] out_col[*] out_frame}]
set pt_in     [get_ports {pt_in_data[*] pt_in_valid}]
set pt_out    [get_ports {pt_out_data[*] pt_out_valid}]
set cfg_in    [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_out   [get_ports {cfg_ack cfg_rdata[*] pwr_req}]

# scan_in[11:0] and scan_out[67:0] belong to the tile chains and the top's clk_core chains
set core_scan_in_names {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend core_scan_in_names "scan_in\[$bit\]"
}
set core_scan_in [get_ports $core_scan_in_names]
set core_scan_out_names {}
for {set bit 0} {$bit < 68} {incr bit} {
    lappend core_scan_out_names "scan_out\[$bit\]"
}
set core_scan_out [get_ports $core_scan_out_names]
set isp_scan_in   [get_ports {scan_in[12]}]
set isp_scan_out  [get_ports {scan_out[68]}]
set cfg_scan_in   [get_ports {scan_in[13]}]
set cfg_scan_out  [get_ports {scan_out[69]}]

# Port budgets
# The tester drives scan_in and samples scan_out only in shift, and the limits give the scan
# ports no budget in the other modes. There they are timed as plain ports on their chain's
# clock with 0.10 ns, a board wire's delay, so that they need no exception. A larger value
# fails in capture, where the shared scan_in[7:0] must reach the far tiles and the tile
# chains must reach scan_out[63:0] through the clamps within one clk_core cycle.
if {$shift_mode} {
    set hist_budget 3000
    set out_budget 3000
    set pt_budget 3000
    set cfg_budget 3000
    set scan_budget 3000
} else {
    set hist_budget 450
    set out_budget 400
    set pt_budget 600
    set cfg_budget 4500
    set scan_budget 100
}

# clk_core ports
# Flat timing takes the mean clock arrival over the tiles' registers too, which puts the
# reference of these ports up to 25 ps from the top's own. The layout mode repairs their
# input hold with 30 ps to spare, so that it holds against either reference.
set core_clock [at_mean_arrival clk_core]
set core_input_min [expr {$::nlm_mode eq "layout" ? -30 : 0}]
set_input_delay {*}$core_clock -max $hist_budget $hist_in
set_input_delay {*}$core_clock -min $core_input_min $hist_in
set_output_delay {*}$core_clock -max $hist_budget $hist_out
set_output_delay {*}$core_clock -min 0 $hist_out
set_input_delay {*}$core_clock -max $out_budget $out_in
set_input_delay {*}$core_clock -min $core_input_min $out_in
set_output_delay {*}$core_clock -max $out_budget $out_out
set_output_delay {*}$core_clock -min 0 $out_out
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min $core_input_min $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# clk_isp ports
set isp_clock [at_mean_arrival clk_isp]
set_input_delay {*}$isp_clock -max $pt_budget $pt_in
set_input_delay {*}$isp_clock -min 0 $pt_in
set_output_delay {*}$isp_clock -max $pt_budget $pt_out
set_output_delay {*}$isp_clock -min 0 $pt_out
set_input_delay {*}$isp_clock -max $scan_budget $isp_scan_in
set_input_delay {*}$isp_clock -min 0 $isp_scan_in
set_output_delay {*}$isp_clock -max $scan_budget $isp_scan_out
set_output_delay {*}$isp_clock -min 0 $isp_scan_out

# cfg_clk ports
set cfg_clock [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_clock -max $cfg_budget $cfg_in
set_input_delay {*}$cfg_clock -min 0 $cfg_in
set_output_delay {*}$cfg_clock -max $cfg_budget $cfg_out
set_output_delay {*}$cfg_clock -min 0 $cfg_out
set_input_delay {*}$cfg_clock -max $scan_budget $cfg_scan_in
set_input_delay {*}$cfg_clock -min 0 $cfg_scan_in
set_output_delay {*}$cfg_clock -max $scan_budget $cfg_scan_out
set_output_delay {*}$cfg_clock -min 0 $cfg_scan_out

# Asynchronous inputs
# pwr_ack reaches only the two-flop synchronizer on cfg_clk, so its delay is bounded to one
# cfg_clk period and hold is not checked.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports pwr_ack]
set_false_path -hold -from [get_ports pwr_ack]
# Each reset pin is asserted asynchronously and released through its domain's synchronizer
# (or drives the domain directly in test_mode), so it is bounded to one period of that domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
if {$::nlm_mode eq "layout"} {
    # A tile's view credits its own clock tree to a path that ends inside it, which the bound
    # above does not, so flat timing is up to 200 ps harder. The layout holds the way to the
    # tile pins to the top's share of the tile's input budget.
    set_max_delay 550 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_tile*/rst_n]
}
set_max_delay $isp_period -ignore_clock_latency -from [get_ports rst_isp_n]
set_false_path -hold -from [get_ports rst_isp_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# Crossings between cfg_clk and clk_core
# Configuration words, status words and the power commands are held stable while a handshake
# passes through two-flop synchronizers, so each crossing is bounded to one clk_core period
# and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The tiles are timed by their abstract views, which take the 10% of a typical-only view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */nlm_tile]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */nlm_tile]
