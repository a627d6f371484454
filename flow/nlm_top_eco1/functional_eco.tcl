# nlm_top functional ECO 1
#
# Takes the changed registers' cones of the patched netlist into release
# 1.2's routed top, in the order of the routed repair: fill off, edits,
# repair, legalization of the new and resized cells with every start cell
# locked, the changed nets routed again, then fill and supplies.

source flow/nlm_top/settings.tcl
source flow/nlm_top_eco1/settings.tcl
source flow/common/top_corners.tcl
read_db $::env(BUILD_DIR)/nlm_top/eco/nlm_top.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
source flow/nlm_top/channel_logic.tcl
source flow/nlm_top/hold_cells.tcl
source flow/nlm_top/route_markers.tcl
set_wire_rc -clock -layer $settings(clock_wire_layer)
set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(min_clock_layer)-$settings(max_routing_layer)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/nlm_top/eco/nlm_top.spef
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {[info exists ::env(TOP_POWER_HOOK)] && $::env(TOP_POWER_HOOK) ne ""} {
    source $::env(TOP_POWER_HOOK)
}

set out $::env(BUILD_DIR)/nlm_top_eco1/functional_eco
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file delete -force $out/drc.rpt
source $::env(BUILD_DIR)/nlm_top_eco1/cone/cone.tcl

# Each net's pins, with their cells' masters, places and orientations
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

# An instance of the netlist by its synthesized name
proc find_cell {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "functional eco: no cell $name in the routed top"
    }
    return $inst
}

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_output {iterm} {
    return [expr {[$iterm getIoType] eq "OUTPUT"}]
}

# What the routed top looks like before the edits
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
puts [format "\[stage\] functional eco: routed top has setup %.1f ps, hold %.1f ps" $before_setup $before_hold]
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Take the fill off and open the incremental global route
remove_fillers
global_route -start_incremental

# Find the changed registers and take their data pins off the old cones
set changed_cells {}
set old_cone_nets {}
foreach entry $cone_registers {
    lassign $entry name kind synth_master connections
    if {$kind ne "changed"} continue
    set inst [find_cell $name]
    lappend changed_cells $inst
    foreach {pin reference} $connections {
        set iterm [$inst findITerm $pin]
        lappend old_cone_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
}
if {[llength $changed_cells] == 0} {
    error "functional eco: the cone file names no changed register"
}

# Place the new flop beside the changed registers of its module, on the scan
# flop that matches its synthesized cell
set x 0
set y 0
foreach inst $changed_cells {
    lassign [cell_center $inst] cx cy
    incr x $cx
    incr y $cy
}
set anchor [list [expr {$x / [llength $changed_cells]}] [expr {$y / [llength $changed_cells]}]]
puts [format "\[stage\] functional eco: new cells start at (%.2f, %.2f)" \
    [expr {double([lindex $anchor 0]) / $dbu}] [expr {double([lindex $anchor 1]) / $dbu}]]
set added_flops {}
foreach entry $cone_registers {
    lassign $entry name kind synth_master connections
    if {$kind ne "added"} continue
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $synth_master -> drive vt]} {
        error "functional eco: $name ($synth_master) has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    $inst setLocation {*}$anchor
    $inst setPlacementStatus PLACED
    set qn_net [odb::dbNet_create $block "eco1_[string map {. _ $ _ [ _ ] _} $name]_qn"]
    [$inst findITerm QN] connect $qn_net
    lappend added_flops $inst
}

# Resolve a reference of the cone file to a net of the routed top
set new_nets [dict create]
proc cone_net {reference} {
    global block new_nets
    lassign $reference kind name pin
    switch $kind {
        net {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $new_nets $name]
        }
        pin {
            set net [[[find_cell $name] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "functional eco: $name/$pin drives no net"
            }
            return $net
        }
        new {
            return [[[find_cell $name] findITerm $pin] getNet]
        }
        port {
            # Take an input from behind its port buffer, where it has one
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    set net [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
        default {
            error "functional eco: reference $reference is not handled"
        }
    }
}

# Build the cone cells and connect them
set cone_instances {}
foreach entry $cone_cells {
    lassign $entry name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$anchor
    $inst setPlacementStatus PLACED
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [cone_net $reference]
    }
    lappend cone_instances $inst
}
foreach entry $cone_registers {
    lassign $entry name kind synth_master connections
    set inst [find_cell $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [cone_net $reference]
    }
}
puts "\[stage\] functional eco: [llength $cone_instances] cone cells and [llength $added_flops] flops added"

# Clock, scan enable and scan link of each new flop, from the nearest flop
# of its clock that is on a chain
set chains [dict create]
set stream [open $::env(BUILD_DIR)/nlm_top/place/scan_chains.tsv]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] chain position name
    dict lappend chains $chain $name
}
close $stream
set chain_name $settings(eco_scan_chain)
set chain [dict get $chains $chain_name]
foreach flop $added_flops {
    lassign [cell_center $flop] fx fy
    set nearest ""
    set nearest_distance 0
    foreach name $chain {
        lassign [cell_center [find_cell $name]] cx cy
        set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    set neighbour [find_cell $nearest]
    [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    puts "\[stage\] functional eco: [$flop getName] on clock net [[[$neighbour findITerm CLK] getNet] getName] of $nearest"

    # Insert the flop between the pair of chain neighbours that it lengthens least
    set best ""
    for {set index 0} {$index + 1 < [llength $chain]} {incr index} {
        lassign [cell_center [find_cell [lindex $chain $index]]] ax ay
        lassign [cell_center [find_cell [lindex $chain [expr {$index + 1}]]]] bx by
        set added [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy) \
            - abs($ax - $bx) - abs($ay - $by)}]
        if {$best eq "" || $added < $best_added} {
            set best $index
            set best_added $added
        }
    }
    set next [find_cell [lindex $chain [expr {$best + 1}]]]
    set link [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $link
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    set chain [linsert $chain [expr {$best + 1}] [$flop getName]]
    puts "\[stage\] functional eco: [$flop getName] stitched after [lindex $chain $best], chain $chain_name now [llength $chain] flops"
}
dict set chains $chain_name $chain
set stream [open $out/scan_chains.tsv w]
puts $stream "chain\tposition\tinstance"
dict for {name members} $chains {
    set position 0
    foreach member $members {
        puts $stream "$name\t$position\t$member"
        incr position
    }
}
close $stream

# Sweep the cells that the edits left without loads
set removed {}
set queue $old_cone_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[is_output $iterm]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]] \
            || [string match ICG* [$master getName]]} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {![is_output $iterm] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
}
set stream [open $out/removed.txt w]
foreach item $removed {
    puts $stream [join $item "\t"]
}
close $stream
puts "\[stage\] functional eco: [llength $removed] cells left without loads removed"

# Hold every start cell and every start net, so that repair works on the
# ECO's own paths and leaves the rest of the routed top
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
set touched_start_nets {}
dict for {name items} [net_pins] {
    if {![dict exists $pins_before $name]} continue
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    if {[dict get $pins_before $name] eq $items} {
        lappend held_nets $net
    } else {
        lappend touched_start_nets $net
    }
}

# Repair slew on the new nets and on the start nets that gained loads,
# within the routed repair's margin. The register port's inputs run along
# the spine from their port buffers, and a branch to the new cells breaks
# the slew limit on its extracted wires unless it is buffered.
foreach net $touched_start_nets {
    $net setDoNotTouch 0
}
repair_design -slew_margin $settings(eco_slew_margin_pct)

# Repair setup and hold on the ECO's paths
repair_timing -setup -setup_margin 0
repair_hold_with_delay_cells $settings(eco_hold_margin_ps)
foreach object [concat $held_cells $held_nets] {
    $object setDoNotTouch 0
}

# Legalize the new and resized cells alone, every start cell locked
move_logic_out_of_channels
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
check_placement
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts [format "\[stage\] functional eco: %s %s at (%.2f, %.2f)" [$inst getName] \
            [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# Take the wires off every net whose pins changed or moved
set pins_after [net_pins]
set touched {}
dict for {name items} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched $name
}
global_route -end_incremental
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added [list $name [[$inst getMaster] getName]]
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized [list $name [lindex [dict get $cells_before $name] 0] [[$inst getMaster] getName]]
    }
}
foreach {file items} [list added.txt $added resized.txt $resized touched.txt $touched] {
    set stream [open $out/$file w]
    foreach item $items {
        puts $stream [join $item "\t"]
    }
    close $stream
}
puts "\[stage\] functional eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, [llength $touched] nets touched"

# Route them again
detailed_route -output_drc $out/drc.rpt -droute_end_iter $settings(route_iterations) \
    -droute_time_limit $settings(route_seconds)
set drc_count [marker_count $out/drc.rpt]
puts "\[stage\] functional eco: detailed route done, $drc_count violations"
set drc_count [route_markers_again "functional eco" $out/drc.rpt $drc_count]

# Check antennas on the new wires, and route again where they need repair.
# The kit's technology LEF gives no antenna rules, so this finds none.
set antenna_nets [check_antennas]
puts "\[stage\] functional eco: $antenna_nets nets break antenna rules"
if {$antenna_nets > 0} {
    error "functional eco: antenna repair needs a diode cell, which the kit has not"
}

# Fill the rows and join every new cell to the supplies
filler_placement $settings(filler_cells)
global_connect
check_placement

# Save the stage before extraction, which drops the router's patches
set overflow 0
write_db $out/nlm_top.odb
write_def $out/nlm_top.def
write_verilog $out/nlm_top.v

# Time the extracted wires at both corners, and write the summary
set stage "functional eco"
source flow/nlm_top/report_routed.tcl
puts "\[stage\] functional eco layout written to $out"

# Refuse a layout that misses an electrical limit on its extracted wires
if {[file size $out/electrical.rpt] > 0} {
    error "functional eco: electrical limits missed on the extracted wires, see $out/electrical.rpt"
}
