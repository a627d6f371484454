# M4 line ends against supply pads

# The deck spaces facing M4 line ends 40 nm apart (M4.S.2) wherever their
# spans overlap. The router judges a signal wire end by the banks' M4 pin
# bars, which the GDS does not draw, so a supply via pad on such a bar can
# stand closer to the wire end than the deck allows. List every signal net
# whose M4 line end faces a supply pad on M4 closer than the spacing.
proc m4_line_end_faults {{spacing_um 0.040}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer M4]
    set spacing [expr {round($spacing_um * $dbu)}]
    set bucket [expr {2 * $dbu}]

    # Collect the supply pads by bucket
    set pads [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                foreach box [via_boxes $sbox $layer] {
                    lassign $box xl yl xh yh
                    for {set bx [expr {($xl - $spacing) / $bucket}]} {$bx <= ($xh + $spacing) / $bucket} {incr bx} {
                        dict lappend pads $bx,[expr {$yl / $bucket}] $box
                        if {$yh / $bucket != $yl / $bucket} {
                            dict lappend pads $bx,[expr {$yh / $bucket}] $box
                        }
                    }
                }
            }
        }
    }

    # Check every signal wire's M4 shapes against them
    set faults {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set boxes [via_boxes $shape $layer]
            } elseif {[$shape getTechLayer] eq $layer} {
                set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            } else {
                continue
            }
            foreach box $boxes {
                lassign $box xl yl xh yh
                set seen {}
                foreach key [list [expr {$xl / $bucket}],[expr {$yl / $bucket}] [expr {$xh / $bucket}],[expr {$yh / $bucket}] \
                        [expr {$xl / $bucket}],[expr {$yh / $bucket}] [expr {$xh / $bucket}],[expr {$yl / $bucket}]] {
                    if {$key in $seen || ![dict exists $pads $key]} {
                        continue
                    }
                    lappend seen $key
                    foreach pad [dict get $pads $key] {
                        lassign $pad pxl pyl pxh pyh
                        if {min($yh, $pyh) <= max($yl, $pyl)} {
                            continue
                        }
                        set gap [expr {$pxl >= $xh ? $pxl - $xh : ($xl >= $pxh ? $xl - $pxh : -1)}]
                        if {$gap > 0 && $gap < $spacing} {
                            lappend faults [list [$net getName] [expr {double($pxl >= $xh ? $xh : $xl) / $dbu}] \
                                [expr {double($yl + $yh) / 2 / $dbu}] [expr {double($gap) / $dbu}]]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $faults]
}

# Return the boxes of a via shape or special via on one layer
proc via_boxes {object layer} {
    lassign [$object getViaXY] x y
    set via [$object getTechVia]
    if {$via eq "NULL"} {
        set via [$object getBlockVia]
    }
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

# Remove the supply vias whose M4 pads face the faults
# A fault's line end is the bank's own pin, so no reroute can move it: the
# pad goes instead, and the strap keeps its other vias.
proc remove_facing_pads {faults {spacing_um 0.040}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer M4]
    set spacing [expr {round($spacing_um * $dbu)}]
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set hit 0
                foreach box [via_boxes $sbox $layer] {
                    lassign $box xl yl xh yh
                    foreach fault $faults {
                        lassign $fault name x y
                        set px [expr {round($x * $dbu)}]
                        set py [expr {round($y * $dbu)}]
                        if {$py > $yl - $spacing && $py < $yh + $spacing && $px > $xl - $spacing && $px < $xh + $spacing} {
                            set hit 1
                        }
                    }
                }
                if {$hit} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
            }
        }
    }
    return $removed
}

# Remove the bank vias near the banks' side edges
# A bank's pins lie along a side edge, and signal wires end on them there.
proc remove_bank_edge_vias {keepout_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer M4]
    set keepout [expr {round($keepout_um * $dbu)}]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bbox [$inst getBBox]
            lappend banks [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        }
    }
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set hit 0
                foreach box [via_boxes $sbox $layer] {
                    lassign $box xl yl xh yh
                    foreach bank $banks {
                        lassign $bank bxl byl bxh byh
                        if {$yl >= $byl && $yh <= $byh && $xh > $bxl && $xl < $bxh && \
                                ($xl - $bxl < $keepout || $bxh - $xh < $keepout)} {
                            set hit 1
                        }
                    }
                }
                if {$hit} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
            }
        }
    }
    return $removed
}

# Fail on any M4 line end that still faces a supply pad
proc check_m4_line_ends {} {
    set faults [m4_line_end_faults]
    foreach fault [lrange $faults 0 9] {
        lassign $fault name x y gap
        puts "M4 line end of $name at ($x, $y) um faces a supply pad $gap um away"
    }
    if {[llength $faults]} {
        error "[llength $faults] M4 line ends face a supply pad closer than the end spacing"
    }
    return 0
}
