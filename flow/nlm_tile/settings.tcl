# nlm_tile layout settings

# Floorplan
set settings(utilization) 0.53
set settings(width_over_height_um) 15.0
set settings(core_rows) 553
set settings(core_sites) 3040
set settings(site) asap7sc7p5t

# Keep the rails and M5 straps off the die edge, so that only the M6 straps
# become supply pins. Two rows high and ten sites wide.
set settings(core_margin_um) 0.54

# Pins on the spine edge, clock at its middle
set settings(pin_edge) top
set settings(pin_layer) M5
set settings(clock_pin) clk_core

# Macros
set settings(hist_master) fakeram_256x128
set settings(sig_master) fakeram7_256x32
set settings(macro_halo_um) 2.0

# Routing
set settings(min_routing_layer) M2
set settings(max_routing_layer) M6

# Taps, well within the 30 um rule of the kit
set settings(tap_master) TAPCELL_ASAP7_75t_R
set settings(tap_distance_um) 25.0

# Supplies
set settings(power_net) VDD_NLM
set settings(ground_net) VSS

# Placement
set settings(place_density) 0.70

# Scan chains, stitched by location after global placement. The tile has
# no synchronizer, so no flop is left off.
set settings(scan_chains) 8
set settings(scan_band_um) 5.0
set settings(scan_exclude) {}

# Clock tree, on M5 wire estimates. The SRAMs join the register tree after
# it is built.
set settings(clock_layer) M5
set settings(clock_buffers) {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set settings(clock_root) BUFx16f_ASAP7_75t_L
set settings(clock_max_skew_ps) 30
set settings(sram_clock_pin) clk

# Repair margins, in ps
# Flat timing in capture mode adds a delay where the inputs of a full adder
# switch together, up to 69 ps along the fetch's weight sum, which the tile's
# own timing leaves out. Repair keeps 40 ps of setup in hand to cover it.
set settings(setup_margin_ps) 40
set settings(hold_margin_ps) 10

# Filler of each threshold, widest first, so that every gap finds one with
# the implant of its neighbours
set settings(filler_masters) {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
