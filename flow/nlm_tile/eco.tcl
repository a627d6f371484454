# nlm_tile routed repair

source flow/nlm_tile/settings.tcl
source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/nlm_tile/route/nlm_tile.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
source flow/common/shift_hold.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(min_routing_layer)-$settings(max_routing_layer)
read_spef $::env(BUILD_DIR)/nlm_tile/route/nlm_tile.spef
set out $::env(BUILD_DIR)/nlm_tile/eco
set block [ord::get_db_block]
file delete -force $out/drc.rpt

# Return each net's pins with their cells' masters and places
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
puts "\[stage\] routed: setup [format %.1f $before_setup] ps, hold [format %.1f $before_hold] ps"
# Judge the limits with the test pins free, since their nets switch in test
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits_before.rpt
set_case_analysis 0 [get_ports {test_mode scan_en}]
set limits_before [file size $out/limits_before.rpt]

if {$before_setup >= 0 && $before_hold >= 0 && $limits_before == 0} {
    puts "\[stage\] eco: nothing to repair"
} else {
    set pins_before [net_pins]
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Repair on the routed wires
    remove_fillers
    global_route -start_incremental
    source flow/common/test_net_repair.tcl
    repair_design_test_pins_free
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 0
    repair_shift_hold 0

    # Legalize the new and resized cells alone
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
            continue
        }
        if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Take the wires off every net whose pins changed or moved
    set pins_after [net_pins]
    set touched 0
    dict for {name items} $pins_after {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} {
            continue
        }
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    global_route -end_incremental
    puts "\[stage\] eco: $touched nets touched"

    # Route them again, then fill
    detailed_route -output_drc $out/drc.rpt -top_routing_layer $settings(max_routing_layer) \
        -bottom_routing_layer $settings(min_routing_layer)
    filler_placement $settings(filler_masters)
    global_connect
    check_placement
}

# Check the M4 line ends against the supply pads
source flow/common/line_ends.tcl
set faults [m4_line_end_faults]
set removed [remove_facing_pads $faults]
set remaining [check_m4_line_ends]
puts "\[stage\] eco: [llength $faults] M4 line ends faced a supply pad, $removed pads removed, $remaining remain"

# Save the stage before extraction
write_db $out/nlm_tile.odb
write_def $out/nlm_tile.def
write_verilog -remove_cells [concat $settings(filler_masters) $settings(tap_master)] $out/nlm_tile.v
puts "\[stage\] eco layout written to $out"

# Extracted timing at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/nlm_tile.spef
read_spef $out/nlm_tile.spef
source flow/common/report_timing.tcl
report_clock_skew -digits 1 > $out/clock_skew.rpt

# Count the router's violations
set violations 0
if {[file exists $out/drc.rpt]} {
    set stream [open $out/drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
set summary [open $out/summary.txt a]
puts $summary "router_violations $violations"
puts $summary "m4_line_end_faults [llength $faults]"
close $summary
