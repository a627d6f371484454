# nlm_tile floorplan

source flow/nlm_tile/settings.tcl
source flow/common/read_netlist.tcl
source flow/common/timing.tcl

set out $::env(BUILD_DIR)/nlm_tile/floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the netlist's area, counting each flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Keep the outline of release 1.0 (553 rows of 3,040 sites), which the
# top's floorplan and the tile's abstract are built around. The starting
# utilization follows the netlist.
set site NULL
foreach lib [$db getLibs] {
    set found [$lib findSite $settings(site)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set rows $settings(core_rows)
set sites $settings(core_sites)
set starting [expr {($cell_area + $macro_area) / ($rows * $row_height * $sites * $site_width)}]
initialize_floorplan -site $settings(site) -rows $rows -sites $sites -core_space $settings(core_margin_um)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "\[stage\] floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] [expr {100 * $starting}]]

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set core_cx [expr {($core_lx + $core_ux) / 2}]
set halo [expr {round($settings(macro_halo_um) * $dbu)}]

source flow/common/pin_side.tcl

# First orientation of the candidates that turns the pins to a side
proc orientation_facing {inst side candidates} {
    foreach orient $candidates {
        $inst setOrient $orient
        if {[pin_side $inst] eq $side} {
            return $orient
        }
    }
    error "no orientation of [$inst getName] puts its pins on the $side side"
}

# Place a bank and report the side that its pins face
proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient
    puts "\[stage\] macro [$inst getName] [$inst getOrient] pins [pin_side $inst] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}

# Find the banks by master, in instance name order
set named {}
foreach inst [$block getInsts] {
    lappend named [list [$inst getName] $inst]
}
set hist_banks {}
set sig_banks {}
foreach pair [lsort -dictionary -index 0 $named] {
    set inst [lindex $pair 1]
    set master [[$inst getMaster] getName]
    if {$master eq $settings(hist_master)} {
        lappend hist_banks $inst
    } elseif {$master eq $settings(sig_master)} {
        lappend sig_banks $inst
    }
}
if {[llength $hist_banks] != 4 || [llength $sig_banks] != 2} {
    error "expected 4 histogram and 2 signature banks, found [llength $hist_banks] and [llength $sig_banks]"
}

# Histogram banks
# They stand upright on the south edge: the outer two against the side
# edges and the inner two back to back at the middle, so that each pair's
# pins face one channel of fetch, multiplier and accumulator logic.
set upright {R0 MY MX R180}
lassign $hist_banks bank0 bank1 bank2 bank3
set hist_width [[$bank0 getMaster] getWidth]
set hist_height [[$bank0 getMaster] getHeight]
set hist_x [list $core_lx [expr {$core_cx - $halo - $hist_width}] [expr {$core_cx + $halo}] [expr {$core_ux - $hist_width}]]
set hist_facing {east west east west}
foreach inst $hist_banks x $hist_x side $hist_facing {
    place_at $inst $x $core_ly [orientation_facing $inst $side $upright]
}

# Signature banks
# They stand upright and back to back at the middle of the band between
# the histogram banks and the pin edge, with their pins facing the window
# and distance units on either side. Ingest and the result buffer keep the
# rows above them, along the pins. Turned on its side, a bank would put its
# M4 pins in one row at the M4 pitch, where no via fits between them.
lassign $sig_banks sig0 sig1
set sig_width [[$sig0 getMaster] getWidth]
set sig_height [[$sig0 getMaster] getHeight]
set band_ly [expr {$core_ly + $hist_height}]
set sig_y [expr {($band_ly + $core_uy - $sig_height) / 2}]
set sig_x [list [expr {$core_cx - $halo - $sig_width}] [expr {$core_cx + $halo}]]
set sig_facing {west east}
foreach inst $sig_banks x $sig_x side $sig_facing {
    place_at $inst $x $sig_y [orientation_facing $inst $side $upright]
}

# Keep-outs
# The gaps between back-to-back banks have no pins and are too narrow for
# useful rows, so they take no cells.
odb::dbBlockage_create $block [expr {$core_cx - $halo}] $core_ly [expr {$core_cx + $halo}] [expr {$core_ly + $hist_height}]
odb::dbBlockage_create $block [expr {$core_cx - $halo}] $sig_y [expr {$core_cx + $halo}] [expr {$sig_y + $sig_height}]
foreach inst [concat $hist_banks $sig_banks] {
    $inst setPlacementStatus FIRM
}

# Taps and end caps, with rows cut back by the halo round each bank
tapcell -distance $settings(tap_distance_um) -tapcell_master $settings(tap_master) \
    -endcap_master $settings(tap_master) \
    -halo_width_x $settings(macro_halo_um) -halo_width_y $settings(macro_halo_um)

# Scan flops
source flow/common/scan_swap.tcl

# Pins on the spine edge, clock at the middle
set die [$block getDieArea]
set clock_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set clock_y [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name $settings(clock_pin) -layer $settings(pin_layer) -location [list $clock_x $clock_y] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $settings(pin_layer) -exclude left:* -exclude right:* -exclude bottom:*

# Power grid
set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer)
source flow/nlm_tile/pdn.tcl
check_power_grid -net $settings(power_net) -floorplanning
check_power_grid -net $settings(ground_net) -floorplanning

# Save the stage
write_db $out/nlm_tile.odb
write_def $out/nlm_tile.def
puts "\[stage\] floorplan written to $out"
