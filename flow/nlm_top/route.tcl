# nlm_top routing

source flow/nlm_top/settings.tcl
source flow/common/top_corners.tcl
read_db $::env(BUILD_DIR)/nlm_top/grt/nlm_top.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
source flow/nlm_top/route_markers.tcl
set_wire_rc -clock -layer $settings(clock_wire_layer)
set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(min_clock_layer)-$settings(max_routing_layer)
set out $::env(BUILD_DIR)/nlm_top/route
set block [ord::get_db_block]

# Route only a layout whose global routes fit
set overflow ""
set stream [open $::env(BUILD_DIR)/nlm_top/grt/summary.txt]
foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq "overflow"} {
        set overflow [lindex $line 1]
    }
}
close $stream
# A few overflowing tracks on isolated gcell edges are left to detailed
# routing, which resolves such local excess by detours; more than that means
# the placement itself is too dense and must be fixed first.
if {$overflow eq "" || $overflow > $settings(route_overflow_tracks)} {
    error "route: global routes overflow by [expr {$overflow eq {} ? {an unknown count of} : $overflow}] tracks, so detailed routing is not started"
}

# Detailed route
detailed_route -output_drc $out/drc.rpt -droute_end_iter $settings(route_iterations) \
    -droute_time_limit $settings(route_seconds) -verbose 1
set drc_count [marker_count $out/drc.rpt]
puts "\[stage\] route: detailed route done, $drc_count violations"

# Route the nets of the last markers again
set drc_count [route_markers_again route $out/drc.rpt $drc_count]

# Fill the rows and join every new cell to the supplies
filler_placement $settings(filler_cells)
global_connect
check_placement

# Save the stage before extraction, which drops the router's patches
write_db $out/nlm_top.odb
write_def $out/nlm_top.def
write_verilog $out/nlm_top.v

# Time the extracted wires at both corners, and write the summary
set stage route
source flow/nlm_top/report_routed.tcl
puts "\[stage\] routing written to $out"
