# M5 straps beside the banks

# The cell rails stop at each bank's halo. Where the nearest regular M5 strap
# stands far from a halo edge, the rails between them are fed from one end
# only, and a clock buffer placed at that end drew the tile's worst static
# drop (2.6 mV, against 2.1 mV anywhere else). Add one strap of each supply
# net just outside such a halo edge, over the bank's height and halo, with
# the grid's own M2-to-M5 via stack at every rail of its net.
#   halo_um    the banks' halo
#   reach_um   a halo edge with a regular strap within this distance is left
#   offset_um  distance of the new pair's near strap centre from the halo edge
# Returns the number of straps added.
proc add_bank_side_straps {halo_um {reach_um 1.5} {offset_um 0.4}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $dbu)}]
    set reach [expr {round($reach_um * $dbu)}]
    set offset [expr {round($offset_um * $dbu)}]
    set m2 [$tech findLayer M2]
    set m5 [$tech findLayer M5]
    set stack {}
    foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
        set via [$block findVia $name]
        if {$via eq "NULL"} {
            error "bank straps: the grid has no via $name"
        }
        lappend stack $via
    }
    set core [$block getCoreArea]

    # The regular M5 straps: centre, net, width; and the rails of each net
    set straps {}
    set rails [dict create]
    set width 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        dict set rails [$net getName] {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    continue
                }
                set layer [$sbox getTechLayer]
                if {$layer eq $m5 && [$sbox getDY] > [$sbox getDX]} {
                    lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] $net $swire]
                    set width [$sbox getDX]
                } elseif {$layer eq $m2 && [$sbox getDX] > [$sbox getDY]} {
                    dict lappend rails [$net getName] [list [$sbox xMin] [$sbox xMax] \
                        [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
                }
            }
        }
    }
    if {[llength $straps] < 2} {
        error "bank straps: the grid has no M5 straps"
    }
    set straps [lsort -integer -index 0 $straps]
    # A pair is the two nets' straps side by side; keep its order
    lassign [lindex $straps 0] first_x first_net first_wire
    lassign [lindex $straps 1] second_x second_net second_wire
    set pair [expr {$second_x - $first_x}]

    # Keep-out boxes: every bank with its halo
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend banks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    proc ::bank_straps_clear {x half banks ylo yhi} {
        foreach b $banks {
            lassign $b bx0 by0 bx1 by1
            if {$x + $half > $bx0 && $x - $half < $bx1 && $yhi > $by0 && $ylo < $by1} {
                return 0
            }
        }
        return 1
    }

    set added 0
    foreach b $banks {
        lassign $b bx0 by0 bx1 by1
        set ylo [expr {max($by0, [$core yMin])}]
        set yhi [expr {min($by1, [$core yMax])}]
        foreach side {west east} {
            if {$side eq "east"} {
                set edge $bx1
                set near [expr {$edge + $offset}]
                set far [expr {$near + $pair}]
                set xs [list $near $far]
            } else {
                set edge $bx0
                set near [expr {$edge - $offset}]
                set far [expr {$near - $pair}]
                set xs [list $far $near]
            }
            # Leave an edge that a regular strap already serves
            set served 0
            foreach s $straps {
                set d [expr {$side eq "east" ? [lindex $s 0] - $edge : $edge - [lindex $s 0]}]
                if {$d >= 0 && $d <= $reach} {
                    set served 1
                }
            }
            if {$served} {
                continue
            }
            set half [expr {$width / 2 + 72}]
            set ok 1
            foreach x $xs {
                if {$x - $half < [$core xMin] || $x + $half > [$core xMax] ||
                    ![::bank_straps_clear $x $half $banks [expr {$ylo + 1}] [expr {$yhi - 1}]]} {
                    set ok 0
                }
                foreach s $straps {
                    if {abs([lindex $s 0] - $x) < $width + 72} {
                        set ok 0
                    }
                }
            }
            if {!$ok} {
                continue
            }
            foreach x $xs net [list $first_net $second_net] wire [list $first_wire $second_wire] {
                odb::dbSBox_create $wire $m5 [expr {$x - $width / 2}] $ylo [expr {$x + $width / 2}] $yhi STRIPE
                foreach rail [dict get $rails [$net getName]] {
                    lassign $rail rx0 rx1 ry
                    if {$ry > $ylo && $ry < $yhi && $rx0 <= $x - 50 && $rx1 >= $x + 50} {
                        foreach via $stack {
                            odb::dbSBox_create $wire $via $x $ry STRIPE
                        }
                    }
                }
                incr added
            }
        }
    }
    return $added
}
