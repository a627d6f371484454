# nlm_top floorplan

source flow/nlm_top/settings.tcl
source flow/common/read_netlist.tcl
source flow/common/timing.tcl

set out $::env(BUILD_DIR)/nlm_top/floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Number the tiles by the index in their instance names
set tile_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $settings(tile_master)} continue
    set name [$inst getName]
    if {![regexp {u_tile(\d+)$} $name -> index]} {
        regexp {(\d+)} $name -> index
    }
    dict set tile_names $index $name
}
if {[lsort -integer [dict keys $tile_names]] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: expected tiles 0 to 7, found [dict keys $tile_names]"
}

# Tile outline from its abstract
set tile_master [[ord::get_db] findMaster $settings(tile_master)]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# Round a length up to a grid
proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

# Derive the die from the tile, the channels and the spine
set site_width 0.054
set row_height 0.270
set tile_pitch_x [snap [expr {$tile_width + $settings(tile_gap_um)}] $settings(tile_x_grid_um)]
set tile_x0 [snap $settings(edge_x_um) $settings(tile_x_grid_um)]
set south_y [snap $settings(edge_y_um) $row_height]
set spine_y0 [snap [expr {$south_y + $tile_height}] $row_height]
set spine_y1 [snap [expr {$spine_y0 + $settings(spine_um)}] $row_height]
set north_top [expr {$spine_y1 + $tile_height}]
set east_x [expr {$tile_x0 + 3 * $tile_pitch_x + $tile_width}]
set die_width [snap [expr {$east_x + $settings(edge_x_um)}] $site_width]
set die_height [snap [expr {$north_top + $settings(edge_y_um)}] $row_height]
puts [format "\[stage\] floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, spine %.2f to %.2f um" \
    $die_width $die_height $tile_width $tile_height $spine_y0 $spine_y1]

# Keep the rows one row inside the south and north edges. A row on the edge
# puts half of its 18 nm supply rail, and the cells' own rails, past the die.
initialize_floorplan -site $settings(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the tiles: south row upright, north row flipped about x so that every pin edge faces the spine
dict for {index name} $tile_names {
    set x [expr {$tile_x0 + ($index % 4) * $tile_pitch_x}]
    if {$index < 4} {
        set y $south_y
        set orientation R0
    } else {
        set y $spine_y1
        set orientation MX
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "\[stage\] floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
}

# Cut the rows around the tiles and tap every piece
tapcell -distance $settings(tap_distance_um) \
    -tapcell_master $settings(tap_master) -endcap_master $settings(tap_master) \
    -halo_width_x $settings(tile_row_halo_x_um) -halo_width_y $settings(tile_row_halo_y_um)

# Keep logic out of the channels, which take only taps, buffers and routes.
# Placement softens these blockages after global placement, so that repair
# buffers may still go there.
set channels {}
lappend channels [list 0 0 $die_width $south_y]
lappend channels [list 0 $north_top $die_width $die_height]
foreach {y0 y1} [list $south_y $spine_y0 $spine_y1 $north_top] {
    lappend channels [list 0 $y0 $tile_x0 $y1]
    lappend channels [list $east_x $y0 $die_width $y1]
    for {set column 0} {$column < 3} {incr column} {
        set x0 [expr {$tile_x0 + $column * $tile_pitch_x + $tile_width}]
        set x1 [expr {$tile_x0 + ($column + 1) * $tile_pitch_x}]
        lappend channels [list $x0 $y0 $x1 $y1]
    }
}
foreach box $channels {
    create_blockage -region $box
}

# Power grid
source flow/nlm_top/pdn.tcl

# Route only on M7 over the tiles, stopping short of the pin edge so that the router reaches the pins
set pin_margin [expr {int(0.5 * $dbu)}]
dict for {index name} $tile_names {
    set box [[$block findInst $name] getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$index < 4} {
        incr y1 -$pin_margin
    } else {
        incr y0 $pin_margin
    }
    foreach layer $settings(over_tile_layers) {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
    }
}
set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(min_clock_layer)-$settings(max_routing_layer)

# Pins
source flow/nlm_top/pins.tcl

# Scan flops, joined to the supplies like the rest
source flow/nlm_top/scan_swap.tcl
global_connect

# Save the stage
write_db $out/nlm_top.odb
write_def $out/nlm_top.def
report_design_area
puts "\[stage\] floorplan written to $out"
