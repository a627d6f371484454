# nlm_top routed reports: extraction, timing at both corners and the stage summary
# Reads $out, $stage, $overflow and $drc_count from the stage that sources it.

# Time the extracted wires at both corners. The timer sees them only once
# the SPEF is read back, so it is read for each corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/nlm_top.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/nlm_top.spef
}
set summary [open $out/summary.txt w]
foreach corner {slow fast} {
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]]
    set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]]
    puts $summary [format "%s_setup_wns_ps %.1f" $corner $setup]
    puts $summary [format "%s_hold_wns_ps %.1f" $corner $hold]
    puts [format "\[stage\] $stage: %s corner, setup %.1f ps, hold %.1f ps" $corner $setup $hold]
}
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary "global_route_overflow $overflow"
puts $summary "drc_violations $drc_count"
puts $summary "wiring_faults [check_wiring]"
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $summary [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
puts $summary [format "die_um %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $summary
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $out/setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew > $out/clock_skew.rpt
report_design_area
