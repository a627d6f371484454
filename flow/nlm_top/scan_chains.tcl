# nlm_top scan chains

# Chains of the top: clock, scan inputs and scan outputs in the same order
set scan_chain_plan {
    clk_core {scan_in[8] scan_in[9] scan_in[10] scan_in[11]} {scan_out[64] scan_out[65] scan_out[66] scan_out[67]}
    clk_isp  {scan_in[12]} {scan_out[68]}
    cfg_clk  {scan_in[13]} {scan_out[69]}
}
set scan_chain_max 1300

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock net at a flop, which parts the flops behind each clock gate
proc clock_net_name {flop} {
    set net [[$flop findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Order one side of a chain as a U: out from the pin along the lower half, back along the upper.
# Inside each slice of the walk, flops behind one clock gate follow each other. Neighbours on
# two gated trees see the skew and derate of both in shift mode, which took three hold
# buffers a link in the spine buffer.
proc u_tour {flops pin_x} {
    if {![llength $flops]} {
        return {}
    }
    set slice [expr {round(20.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set ys [lsort -integer [lmap flop $flops {lindex [centre_of $flop] 1}]]
    set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
    set lower {}
    set upper {}
    foreach flop $flops {
        lassign [centre_of $flop] x y
        set distance [expr {abs($x - $pin_x)}]
        set entry [list $flop $distance [clock_net_name $flop] [expr {$distance / $slice}]]
        if {$y < $middle_y} {
            lappend lower $entry
        } else {
            lappend upper $entry
        }
    }
    set order {}
    set lower [lsort -integer -index 3 [lsort -index 2 [lsort -integer -index 1 $lower]]]
    foreach entry $lower {
        lappend order [lindex $entry 0]
    }
    set upper [lsort -integer -decreasing -index 3 [lsort -index 2 [lsort -integer -decreasing -index 1 $upper]]]
    foreach entry $upper {
        lappend order [lindex $entry 0]
    }
    return $order
}

proc pin_x {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc net_of_bterm {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# Sort the scan flops by clock
set scan_clocks {}
foreach {clock inputs outputs} $scan_chain_plan {
    lappend scan_clocks $clock
}
set flops_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni $scan_clocks} {
        error "scan chains: [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend flops_of $clock $inst
}

set summary [open $out/scan_chains.txt w]
set order_file [open $out/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance"
foreach {clock inputs outputs} $scan_chain_plan {
    set flops [expr {[dict exists $flops_of $clock] ? [dict get $flops_of $clock] : {}}]
    set chain_count [llength $inputs]
    if {[llength $flops] > $chain_count * $scan_chain_max} {
        error "scan chains: [llength $flops] flops on $clock do not fit $chain_count chains of $scan_chain_max"
    }

    # Split the flops into equal groups from west to east, one for each scan input in the same order
    set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [centre_of $flop] 0]}]]
    set input_terms [lsort -integer -index 1 [lmap name $inputs {list [$block findBTerm $name] [pin_x [$block findBTerm $name]]}]]
    set total [llength $sorted]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set group [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
        set input_term [lindex $input_terms $chain 0]
        set output_name [lindex $outputs [lsearch -exact $inputs [$input_term getName]]]
        set output_term [$block findBTerm $output_name]

        # Walk west of the pin, then east of it
        set pin [pin_x $input_term]
        set west {}
        set east {}
        foreach flop $group {
            if {[lindex [centre_of $flop] 0] < $pin} {
                lappend west $flop
            } else {
                lappend east $flop
            }
        }
        set order [concat [u_tour $west $pin] [u_tour $east $pin]]

        # Stitch QN to SI along the order
        set previous [net_of_bterm $input_term]
        set position 0
        set wire 0
        set last_xy [list [pin_x $input_term] 0]
        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set qn [$flop findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
                $qn connect $previous
            }
            set xy [centre_of $flop]
            set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
            set last_xy $xy
            puts $order_file "[$input_term getName]\t$position\t[$flop getName]"
            incr position
        }

        # The scan output buffer takes the last QN in place of its tie
        set out_net [$output_term getNet]
        set driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            set tie_net [$input getNet]
            $input disconnect
            $input connect $previous
        } else {
            set tie_net $out_net
            $output_term disconnect
            $output_term connect $previous
        }

        # Remove a tie cell that nothing reads any more
        if {$tie_net ne "NULL"} {
            set loads 0
            set tie ""
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set tie [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {!$loads && ![llength [$tie_net getBTerms]]} {
                if {$tie ne ""} {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $tie_net
            }
        }

        set line [format "%s -> %s on %s: %d flops, %.0f um between flops" \
            [$input_term getName] $output_name $clock [llength $order] [expr {double($wire) / $dbu}]]
        puts $summary $line
        puts "\[stage\] scan chains: $line"
    }
}
close $summary
close $order_file
