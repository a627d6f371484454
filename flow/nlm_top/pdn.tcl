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

# M6 straps fill the spine, one of them VDD_NLM to join the tile columns
# The VDD and VSS straps carry the spine's current along x to bumps 100 um
# apart, and sign-off reads M6 at 0.38 ohm a square, so they take 41% of M6.
set m6_pitch 5.4
set m6_count [expr {int(($spine_y1 - $spine_y0 - 1.0) / $m6_pitch)}]
add_pdn_stripe -grid top -layer M6 -width 1.0 -spacing 0.2 -pitch $m6_pitch \
    -offset [expr {$spine_y0 + 1.0}] -number_of_straps $m6_count -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.544 -pitch $m6_pitch \
    -offset [expr {($spine_y0 + $spine_y1) / 2}] -number_of_straps 1 -nets {VDD_NLM}

# M6 in the channels, cut at the tiles, joins the channel's M5 and M7 stripes
# every 5.4 um, so that the clock trunk and the cells at the channel mouths
# are not fed over M5 alone
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.2 -pitch $m6_pitch \
    -offset 1.0 -number_of_straps [expr {int(($spine_y0 - 2.0) / $m6_pitch)}] -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.2 -pitch $m6_pitch \
    -offset [expr {$spine_y1 + 1.0}] -number_of_straps [expr {int(($die_height - $spine_y1 - 2.0) / $m6_pitch)}] -nets {VDD VSS}

# M7 straps: VDD_NLM and VSS over the whole height, VDD between them
# VDD has two straps in each 10.8 um, so that a bump's pad covers three.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0 -nets {VDD_NLM}
add_pdn_stripe -grid top -layer M7 -width 1.0 -pitch 10.8 -offset 7.4 -nets {VSS}
add_pdn_stripe -grid top -layer M7 -width 1.0 -pitch 5.4 -offset 4.7 -nets {VDD}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 cuts 0.34 um across and 0.08 um along the strap. The default arrays leave
# 34 nm between cuts, and the DRC deck wants 45.
set v6_cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Tile grid: vias from the M7 straps down to the tile's M6 supply pins
define_pdn_grid -name tiles -macro -cells nlm_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# Keep VDD off the tiles: cut its M7 straps, and their pins, where they cross a tile
set m7 [[ord::get_db_tech] findLayer M7]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nlm_tile"} {
        set box [$inst getBBox]
        lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc outside_tiles {x0 y0 x1 y1 tile_boxes} {
    set pieces [list [list $y0 $y1]]
    foreach tile $tile_boxes {
        lassign $tile tx0 ty0 tx1 ty1
        if {$x1 <= $tx0 || $x0 >= $tx1} continue
        set kept {}
        foreach piece $pieces {
            lassign $piece low high
            if {$high <= $ty0 || $low >= $ty1} {
                lappend kept $piece
                continue
            }
            if {$low < $ty0} {
                lappend kept [list $low $ty0]
            }
            if {$high > $ty1} {
                lappend kept [list $ty1 $high]
            }
        }
        set pieces $kept
    }
    return $pieces
}

set vdd [$block findNet VDD]
foreach swire [$vdd getSWires] {
    foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set pieces [outside_tiles $x0 [$shape yMin] $x1 [$shape yMax] $tile_boxes]
        if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$shape yMin] [$shape yMax]]} continue
        set wire_type [$shape getWireShapeType]
        odb::dbSBox_destroy $shape
        foreach piece $pieces {
            odb::dbSBox_create $swire $m7 $x0 [lindex $piece 0] $x1 [lindex $piece 1] $wire_type
        }
    }
}

set vdd_pin_boxes {}
set vdd_term [$block findBTerm VDD]
foreach pin [$vdd_term getBPins] {
    foreach box [$pin getBoxes] {
        lappend vdd_pin_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $vdd_term]
foreach entry $vdd_pin_boxes {
    lassign $entry layer x0 y0 x1 y1
    set pieces [list [list $y0 $y1]]
    if {$layer eq $m7} {
        set pieces [outside_tiles $x0 $y0 $x1 $y1 $tile_boxes]
    }
    foreach piece $pieces {
        odb::dbBox_create $pin $layer $x0 [lindex $piece 0] $x1 [lindex $piece 1]
    }
}
$pin setPlacementStatus FIRM

puts "\[stage\] power grid built"
