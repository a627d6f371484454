# nlm_tile power grid

# The tile runs on the switched rail, so every supply pin of its cells and
# banks joins VDD_NLM and VSS.
add_global_connection -net $settings(power_net) -pin_pattern {^VDD$} -power
add_global_connection -net $settings(ground_net) -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $settings(power_net) -ground $settings(ground_net)

# Cell rails on M1 and M2, M5 straps across them, and M6 straps that end
# at the edges as the tile's supply pins. At 24 rows (6.48 um) a rail
# segment carries a few microamperes, and each M5 strap under one M6 pitch
# about a quarter of a milliampere, well inside the 0.4% drop limit.
# The M6 pins also carry the tile's current sideways to the top's M7 straps
# that lie under a bump, up to 25 um away, so they are as wide as M6 allows
# (0.544 um) and come every 3.24 um for each net: a third of M6.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 6.48 -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.544 -spacing 0.096 -pitch 3.24 -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Banks: every bank stands upright and takes the M5 straps on its M4
# supply bars.
define_pdn_grid -name banks -voltage_domains CORE -macro -default \
    -halo [lrepeat 4 $settings(macro_halo_um)]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Feed the rails beside the banks from both ends
source flow/common/bank_straps.tcl
puts "\[stage\] pdn: [add_bank_side_straps $settings(macro_halo_um)] M5 straps added beside the banks"

# Remove the bank vias at the banks' side edges
# The GDS draws no bank pins, so the deck sees a via pad on a supply bar near
# a side edge face the end of the signal wire on the pin beside it, 33 nm
# away, and wants 40 nm (M4.S.2). The router judges by the bar and keeps
# 24 nm. Pads stay 64 nm from the edge, the pin's 24 nm and the spacing.
source flow/common/line_ends.tcl
puts "\[stage\] pdn: [remove_bank_edge_vias 0.064] bank vias removed at the side edges"
