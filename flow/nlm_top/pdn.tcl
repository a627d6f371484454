# nlm_top power grid

# Supplies: VDD for the top, VDD_NLM for the tiles, VSS shared
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_NLM -inst_pattern {.*} -pin_pattern {^VDD_NLM$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_NLM

# Rails and M5 stripes of the top rows
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
# The channels have no M6, so their cells, the clock trunk among them, draw
# through the M5 stripes alone, which are wide for that reason.
add_pdn_stripe -grid top -layer M5 -width 0.696 -spacing 0.2 -pitch 5.4 -offset 0.3 -nets {VDD VSS}

# Every M6 and M7 strap is 0.544 um wide, the widest that the kit's width
# table and its DRC deck allow on those layers (at most 0.64 um, and no even
# multiple of the 32 nm minimum).

# M6 straps fill the spine, and one VDD_NLM strap in the place of the last
# pair, at the north edge of the spine, joins the tile columns
# The VDD and VSS straps carry the spine's current along x to bumps 100 um
# apart, and sign-off reads M6 at 0.38 ohm a square, so they take 40% of M6.
set m6_pitch 2.7
set m6_count [expr {int(($spine_y1 - $spine_y0 - 1.0) / $m6_pitch)}]
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.806 -pitch $m6_pitch \
    -offset [expr {$spine_y0 + 1.0}] -number_of_straps $m6_count -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.544 -pitch $m6_pitch \
    -offset [expr {$spine_y0 + 1.0 + $m6_count * $m6_pitch}] -number_of_straps 1 -nets {VDD_NLM}

# M6 in the channels, cut at the tiles, joins the channel's M5 and M7 stripes
# every 5.4 um, so that the clock trunk and the cells at the channel mouths
# are not fed over M5 alone
set channel_pitch 5.4
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.2 -pitch $channel_pitch \
    -offset 1.0 -number_of_straps [expr {int(($spine_y0 - 2.0) / $channel_pitch)}] -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.2 -pitch $channel_pitch \
    -offset [expr {$spine_y1 + 1.0}] -number_of_straps [expr {int(($die_height - $spine_y1 - 2.0) / $channel_pitch)}] -nets {VDD VSS}

# M7 straps: VDD_NLM, VSS and VDD in turn, 0.9 um apart, over the whole height
# Over the tiles the tiles' current reaches the bumps through M7 alone, and
# a 16 um bump pad then covers six straps of its net. VDD is cut over the
# tiles below, which leaves a free M7 track group every 2.7 um for the
# signals that cross a tile.
set m7_pitch 2.7
set m7_offset $settings(m7_offset_um)
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $m7_pitch -offset $m7_offset -nets {VDD_NLM}
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $m7_pitch -offset [expr {$m7_offset + $m7_pitch / 3}] -nets {VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $m7_pitch -offset [expr {$m7_offset + 2 * $m7_pitch / 3}] -nets {VDD}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 cuts 0.34 um across and 0.08 um along the strap. The default arrays leave
# 34 nm between cuts, and the DRC deck wants 45.
set v6_cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Tile grid: vias from the M7 straps down to the tile's M6 supply pins
# The halo keeps the top's own straps below M7 0.2 um off the tile, whose
# abstract blocks M6 to its edge: a channel M6 strap trimmed to a via 44 nm
# from a tile broke the wide-metal spacing.
define_pdn_grid -name tiles -macro -cells nlm_tile -voltage_domains CORE -halo {0.2 0.2 0.2 0.2}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# Cut M7 straps after the grid is built. A zone is {x0 y0 x1 y1 whole}: a
# strap of the net that overlaps the zone in x loses its piece inside the
# zone's y range; with whole set, only a strap that lies wholly inside the
# zone's x range does. The vias that lose their M7 strap go too, and the
# net's M7 pins follow the straps.
set m7 [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]

proc m7_pieces {x0 y0 x1 y1 zones} {
    set pieces [list [list $y0 $y1]]
    foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1 whole
        if {$whole} {
            if {$x0 < $zx0 || $x1 > $zx1} continue
        } elseif {$x1 <= $zx0 || $x0 >= $zx1} {
            continue
        }
        set kept {}
        foreach piece $pieces {
            lassign $piece low high
            if {$high <= $zy0 || $low >= $zy1} {
                lappend kept $piece
                continue
            }
            if {$low < $zy0} {
                lappend kept [list $low $zy0]
            }
            if {$high > $zy1} {
                lappend kept [list $zy1 $high]
            }
        }
        set pieces $kept
    }
    return $pieces
}

proc cut_m7 {block net_name zones} {
    set m7 [[ord::get_db_tech] findLayer M7]
    set net [$block findNet $net_name]

    # Straps
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
            set x0 [$shape xMin]
            set x1 [$shape xMax]
            set pieces [m7_pieces $x0 [$shape yMin] $x1 [$shape yMax] $zones]
            if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$shape yMin] [$shape yMax]]} continue
            set wire_type [$shape getWireShapeType]
            odb::dbSBox_destroy $shape
            foreach piece $pieces {
                odb::dbSBox_create $swire $m7 $x0 [lindex $piece 0] $x1 [lindex $piece 1] $wire_type
            }
        }
    }

    # Vias left without an M7 strap above them
    set straps {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m7} {
                lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set strap_x0s [lmap strap $straps {lindex $strap 0}]
    set widest 0
    foreach strap $straps {
        set widest [expr {max($widest, [lindex $strap 2] - [lindex $strap 0])}]
    }
    set orphans 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getBlockVia]
            }
            if {[$via getTopLayer] ne $m7} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set covered 0
            set first [lsearch -sorted -integer -bisect $strap_x0s [expr {$x - $widest}]]
            for {set i [expr {max($first, 0)}]} {$i < [llength $straps]} {incr i} {
                lassign [lindex $straps $i] sx0 sy0 sx1 sy1
                if {$sx0 > $x} break
                if {$x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                odb::dbSBox_destroy $shape
                incr orphans
            }
        }
    }

    # Pins
    set boxes {}
    set term [$block findBTerm $net_name]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    foreach entry $boxes {
        lassign $entry layer x0 y0 x1 y1
        set pieces [list [list $y0 $y1]]
        if {$layer eq $m7} {
            set pieces [m7_pieces $x0 $y0 $x1 $y1 $zones]
        }
        foreach piece $pieces {
            odb::dbBox_create $pin $layer $x0 [lindex $piece 0] $x1 [lindex $piece 1]
        }
    }
    $pin setPlacementStatus FIRM
    puts "\[stage\] power grid: $net_name M7 cut in [llength $zones] zones, $orphans vias under removed pieces dropped"
}

# The tiles, and the channels between neighbouring tiles of a row
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nlm_tile"} {
        set box [$inst getBBox]
        lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set tile_zones {}
set channel_zones {}
foreach tile [lsort -integer -index 0 $tiles] {
    lassign $tile x0 y0 x1 y1
    lappend tile_zones [list $x0 $y0 $x1 $y1 0]
    foreach other $tiles {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy0 == $y0 && $ox0 > $x1 && $ox0 - $x1 < round($settings(channel_max_um) * $dbu)} {
            # from the tile row's spine edge to past the die's edge, where the straps end
            if {$y1 < [[$block getDieArea] yMax] / 2} {
                lappend channel_zones [list $x1 [expr {[[$block getDieArea] yMin] - $dbu}] $ox0 $y1 1]
            } else {
                lappend channel_zones [list $x1 $y0 $ox0 [expr {[[$block getDieArea] yMax] + $dbu}] 1]
            }
        }
    }
}

# Keep VDD off the tiles: cut its M7 straps where they cross a tile
cut_m7 $block VDD $tile_zones

# The channels between tiles carry the top's vertical routes to the spine,
# and their cells draw VDD and VSS from the M5 and M6 straps. VDD_NLM and
# VSS straps that lie wholly in a channel feed no tile there, so they stop
# at the channel's ends and leave its M7 tracks to the routes. They also
# leave the spine across a channel's mouth, where those routes fan out: the
# VDD_NLM straps over the tiles still join both rows across the spine, and
# the spine's VSS M6 straps join the VSS straps on either side.
set mouth_zones {}
foreach zone $channel_zones {
    lassign $zone x0 y0 x1 y1
    lappend mouth_zones [list $x0 [expr {[[$block getDieArea] yMin] - $dbu}] $x1 [expr {[[$block getDieArea] yMax] + $dbu}] 1]
}
cut_m7 $block VDD_NLM $mouth_zones
cut_m7 $block VSS $mouth_zones

# Trim every supply shape and pin to the die. The grid draws the M7 straps
# 9 nm past the south and north edges, which would put metal of the block,
# and its abstract's obstructions, outside its outline.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set trimmed 0
foreach net_name {VDD VDD_NLM VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            lassign $die_box dx0 dy0 dx1 dy1
            set x0 [expr {max([$shape xMin], $dx0)}]
            set y0 [expr {max([$shape yMin], $dy0)}]
            set x1 [expr {min([$shape xMax], $dx1)}]
            set y1 [expr {min([$shape yMax], $dy1)}]
            if {$x0 == [$shape xMin] && $y0 == [$shape yMin] && $x1 == [$shape xMax] && $y1 == [$shape yMax]} continue
            if {[$shape isVia]} {
                error "power grid: $net_name via at ([$shape xMin] [$shape yMin]) lies past the die"
            }
            set layer [$shape getTechLayer]
            set wire_type [$shape getWireShapeType]
            odb::dbSBox_destroy $shape
            if {$x1 > $x0 && $y1 > $y0} {
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $wire_type
            }
            incr trimmed
        }
    }

    # Pins
    set term [$block findBTerm $net_name]
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    foreach entry $boxes {
        lassign $entry layer x0 y0 x1 y1
        lassign $die_box dx0 dy0 dx1 dy1
        set x0 [expr {max($x0, $dx0)}]
        set y0 [expr {max($y0, $dy0)}]
        set x1 [expr {min($x1, $dx1)}]
        set y1 [expr {min($y1, $dy1)}]
        if {$x1 > $x0 && $y1 > $y0} {
            odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
        }
    }
    $pin setPlacementStatus FIRM
}
puts "\[stage\] power grid: $trimmed supply shapes trimmed to the die"

puts "\[stage\] power grid built"
