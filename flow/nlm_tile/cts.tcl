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

# Give each SRAM a leaf buffer of its own, beside its clock pin, fed from the
# net that feeds the nearest leaf buffer of its tree, so that it sits at the
# registers' depth. A bank's clock pin loads a leaf like several registers:
# two banks on one leaf took its clock-pin slew to 68 ps at the typical
# corner, and a bank hung on a leaf 41 um away took a register's to 62.5 ps.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($settings(macro_halo_um) * $dbu)}]
set sram_buffer [[ord::get_db] findMaster [lindex $settings(clock_buffers) 0]]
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
        lassign $location x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set bank [[$iterm getInst] getBBox]
    if {$pin_x - [$bank xMin] < [$bank xMax] - $pin_x} {
        set x [expr {[$bank xMin] - $halo - [$sram_buffer getWidth] - $dbu / 2}]
    } else {
        set x [expr {[$bank xMax] + $halo + $dbu / 2}]
    }
    set name [[$iterm getInst] getName]
    regsub -all {[^A-Za-z0-9]+} $name _ stem
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_${stem}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_${stem}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "\[stage\] %s clock on a buffer of its own, fed from %s, %.1f um from the nearest leaf buffer" \
        $name [$parent getName] [expr {double($best_distance) / $dbu}]]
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
