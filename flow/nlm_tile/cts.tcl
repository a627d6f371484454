# nlm_tile clock tree

source flow/nlm_tile/settings.tcl
source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/nlm_tile/place/nlm_tile.odb
source flow/common/timing.tcl
source flow/common/shift_hold.tcl
set_wire_rc -clock -layer $settings(clock_layer)
set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer)
set out $::env(BUILD_DIR)/nlm_tile/cts
set block [ord::get_db_block]

# Take the SRAM clock pins off the net
# The tree builder would put them on a tree of their own, clocked well
# ahead of the registers. They join the register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm $settings(sram_clock_pin)]
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}

# Build the tree
clock_tree_synthesis -buf_list $settings(clock_buffers) -root_buf $settings(clock_root) \
    -max_skew $settings(clock_max_skew_ps)

# Return the net above a clock net's buffers
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Find the leaf buffers of each tree, leaving out those behind clock gates
set leaves [dict create]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set has_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set has_register 1
            break
        }
    }
    if {$has_register} {
        dict lappend leaves [tree_root $net] [list $net [[$driver getInst] getLocation]]
    }
}

# Hang each SRAM on the nearest leaf buffer of its own tree that holds no
# other SRAM. A bank's clock pin loads a leaf like several registers, and two
# banks on one leaf took its clock-pin slew to 68 ps at the typical corner.
set used_leaves {}
foreach pair $sram_pins {
    lassign $pair iterm root
    if {![dict exists $leaves $root]} {
        error "no leaf buffer of the tree of $root for [[$iterm getInst] getName]"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net location
        if {[$net getName] in $used_leaves} {
            continue
        }
        lassign $location x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free leaf buffer of the tree of $root for [[$iterm getInst] getName]"
    }
    lappend used_leaves [$best getName]
    $iterm connect $best
    puts [format "\[stage\] %s clock on %s, %.1f um from its buffer" [[$iterm getInst] getName] [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
estimate_parasitics -placement
repair_clock_nets
report_clock_skew -digits 1 > $out/clock_skew.rpt

# Constraints again, with the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then the shift links
source flow/common/test_net_repair.tcl
repair_design_test_pins_free
repair_timing -setup -setup_margin $settings(setup_margin_ps)
repair_timing -hold -hold_margin $settings(hold_margin_ps)
repair_shift_hold $settings(hold_margin_ps)
detailed_placement
check_placement
estimate_parasitics -placement
puts "\[stage\] clock tree and repair done"

source flow/common/report_timing.tcl
report_clock_skew -digits 1 >> $out/clock_skew.rpt

# Save the stage
write_db $out/nlm_tile.odb
write_def $out/nlm_tile.def
puts "\[stage\] clock tree written to $out"
