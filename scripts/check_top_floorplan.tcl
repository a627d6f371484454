# nlm_top floorplan check

source flow/nlm_top/settings.tcl

# Read the placed top, or a layout given as LEF and DEF files
if {[info exists ::env(CHECK_DEF)]} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
} else {
    set source $::env(BUILD_DIR)/nlm_top/$::env(STAGE)/nlm_top.odb
    read_db $source
}
puts "check_top_floorplan: reading $source"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set misses 0

proc result {ok text} {
    global misses
    if {$ok} {
        puts "check_top_floorplan: pass  $text"
    } else {
        puts "check_top_floorplan: MISS  $text"
        incr misses
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Aspect ratio
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set aspect [expr {$width / $height}]
result [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "die %.1f x %.1f um, aspect %.2f (1.8 to 2.2)" $width $height $aspect]

# Tiles: two rows of four
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $settings(tile_master)} {
        set box [$inst getBBox]
        lappend tiles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $inst]
    }
}
result [expr {[llength $tiles] == 8}] "[llength $tiles] tiles (8)"
set middle_y [expr {($die_y0 + $die_y1) / 2}]
set south {}
set north {}
foreach tile $tiles {
    if {[lindex $tile 3] <= $middle_y} {
        lappend south $tile
    } elseif {[lindex $tile 1] >= $middle_y} {
        lappend north $tile
    }
}
set south [lsort -real -index 0 $south]
set north [lsort -real -index 0 $north]
result [expr {[llength $south] == 4 && [llength $north] == 4}] \
    "[llength $south] tiles below and [llength $north] above the middle (4 each)"

# Channels between tiles and at the die edge
foreach row [list $south $north] name {south north} {
    if {![llength $row]} continue
    set gaps [list [expr {[lindex $row 0 0] - $die_x0}]]
    for {set i 1} {$i < [llength $row]} {incr i} {
        lappend gaps [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 2]}]
    }
    lappend gaps [expr {$die_x1 - [lindex $row end 2]}]
    foreach gap $gaps {
        set ok [expr {$gap > 0 && $gap <= $settings(channel_max_um)}]
        result $ok [format "$name row channel %.2f um (0 to %.1f)" $gap $settings(channel_max_um)]
    }
}
if {[llength $south] && [llength $north]} {
    set south_gap [expr {[tcl::mathfunc::min {*}[lmap tile $south {lindex $tile 1}]] - $die_y0}]
    set north_gap [expr {$die_y1 - [tcl::mathfunc::max {*}[lmap tile $north {lindex $tile 3}]]}]
    set spine_y0 [tcl::mathfunc::max {*}[lmap tile $south {lindex $tile 3}]]
    set spine_y1 [tcl::mathfunc::min {*}[lmap tile $north {lindex $tile 1}]]
    set spine [expr {$spine_y1 - $spine_y0}]
    foreach gap [list $south_gap $north_gap] edge {south north} {
        result [expr {$gap > 0 && $gap <= $settings(channel_max_um)}] \
            [format "$edge edge channel %.2f um (0 to %.1f)" $gap $settings(channel_max_um)]
    }
    set low [expr {0.8 * $settings(spine_um)}]
    set high [expr {1.2 * $settings(spine_um)}]
    result [expr {$spine >= $low && $spine <= $high}] [format "spine %.2f um (%.1f to %.1f)" $spine $low $high]
} else {
    set spine_y0 $middle_y
    set spine_y1 $middle_y
}

# Tile orientation: the signal pins face the spine
foreach tile $tiles {
    lassign $tile x0 y0 x1 y1 inst
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + [microns [$box yMin]] + [microns [$box yMax]]}]
        incr count
    }
    set pin_y [expr {$count ? $sum / (2 * $count) : ($y0 + $y1) / 2}]
    set facing [expr {$pin_y > ($y0 + $y1) / 2 ? "north" : "south"}]
    set wanted [expr {$y1 <= $middle_y ? "north" : "south"}]
    result [expr {$facing eq $wanted}] "[$inst getName] [$inst getOrient], pins face $facing (wanted $wanted)"
}

# Port sides
set sides {
    south {hist_* cfg_* pwr_* scan_* test_mode clk_core rst_core_n cfg_clk rst_cfg_n}
    north {out_*}
    west {pt_in_* clk_isp rst_isp_n}
    east {pt_out_*}
}
set wrong {}
set far {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set distances [list south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}] \
        west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    incr counted
    if {$side ne $wanted} {
        lappend wrong "$name ($side, wanted [expr {$wanted eq {} ? {none} : $wanted}])"
    } elseif {$side in {south north} && abs($x - ($die_x0 + $die_x1) / 2) > $width / 4} {
        lappend far $name
    } elseif {$side in {west east} && ($y < $spine_y0 || $y > $spine_y1)} {
        lappend far $name
    }
}
result [expr {[llength $wrong] == 0}] "$counted ports on their edges[expr {[llength $wrong] ? {: } : {}}][lrange $wrong 0 4]"
result [expr {[llength $far] == 0}] "ports near the middle of the south and north edges and level with the spine on the sides[expr {[llength $far] ? {: } : {}}][lrange $far 0 4]"

# Routing layers: M7 alone over the tiles, nothing above M7
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $settings(max_routing_layer)] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend high "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
result [expr {[llength $high] == 0}] "no pin above $settings(max_routing_layer)[expr {[llength $high] ? {: } : {}}][lrange $high 0 4]"
set open_layers 0
foreach tile $tiles {
    lassign $tile x0 y0 x1 y1 inst
    set tile_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach layer_name $settings(over_tile_layers) {
        set covered 0.0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne $layer_name} continue
            set cx0 [expr {max($x0, [microns [$box xMin]])}]
            set cy0 [expr {max($y0, [microns [$box yMin]])}]
            set cx1 [expr {min($x1, [microns [$box xMax]])}]
            set cy1 [expr {min($y1, [microns [$box yMax]])}]
            if {$cx1 > $cx0 && $cy1 > $cy0} {
                set covered [expr {$covered + ($cx1 - $cx0) * ($cy1 - $cy0)}]
            }
        }
        set share [expr {$covered / $tile_area}]
        if {$share < 0.98} {
            incr open_layers
            result 0 [format "%s blocked on %s over %.1f%% of its area (98%%)" [$inst getName] $layer_name [expr {100 * $share}]]
        }
    }
}
if {!$open_layers} {
    result 1 "routing blocked on $settings(over_tile_layers) over every tile"
}

# Channel contents: taps, buffers, inverters and fillers only
set channel_boxes {}
foreach row [list $south $north] {
    if {![llength $row]} continue
    set y0 [lindex $row 0 1]
    set y1 [lindex $row 0 3]
    set x_edges [list $die_x0]
    foreach tile $row {
        lappend x_edges [lindex $tile 0] [lindex $tile 2]
    }
    lappend x_edges $die_x1
    foreach {x0 x1} $x_edges {
        lappend channel_boxes [list $x0 $y0 $x1 $y1]
    }
}
if {[llength $south] && [llength $north]} {
    lappend channel_boxes [list $die_x0 $die_y0 $die_x1 [lindex $south 0 1]]
    lappend channel_boxes [list $die_x0 [lindex $north 0 3] $die_x1 $die_y1]
}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    if {[regexp {^(BUF|INV|TAPCELL|HB)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    foreach channel $channel_boxes {
        lassign $channel x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            lappend logic [$inst getName]
            break
        }
    }
}
result [expr {[llength $logic] == 0}] "[llength $logic] logic cells in the channels[expr {[llength $logic] ? {: } : {}}][lrange $logic 0 4]"

# Scan: every flop but the listed synchronizer stages is a scan flop on one of six chains
set non_scan_rules {}
set stream [open flow/nlm_top/non_scan.tsv]
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend non_scan_rules [lindex [split $line "\t"] 0]
}
close $stream

proc non_scan {name} {
    global non_scan_rules
    foreach pattern $non_scan_rules {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Loads of a net, looking through buffers and inverters
proc signal_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set loads [concat $loads [signal_loads [[$inst findITerm Y] getNet]]]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

proc clock_source {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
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
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master] && ![non_scan [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
result [expr {[llength $plain] == 0}] "[llength $plain] flops off the chains without a listed reason[expr {[llength $plain] ? {: } : {}}][lrange $plain 0 4]"

set chain_plan {
    scan_in[8] scan_out[64] clk_core
    scan_in[9] scan_out[65] clk_core
    scan_in[10] scan_out[66] clk_core
    scan_in[11] scan_out[67] clk_core
    scan_in[12] scan_out[68] clk_isp
    scan_in[13] scan_out[69] cfg_clk
}
set on_chains 0
foreach {input output clock} $chain_plan {
    set bterm [$block findBTerm $input]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clocks {}
    set end ""
    set last ""
    while {$length <= 2000} {
        set next ""
        foreach load [signal_loads $net] {
            if {[$load getName] eq $output && [string match *dbBTerm* $load]} {
                set end $output
            } elseif {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || $end ne ""} break
        incr length
        set last $next
        dict set clocks [clock_source [$next findITerm CLK]] 1
        set net [[$next findITerm QN] getNet]
    }
    incr on_chains $length
    set ok [expr {$end eq $output && $length > 0 && $length <= 1300 && [dict keys $clocks] eq [list $clock] && ($last eq "" || ![non_scan [$last getName]])}]
    result $ok "chain $input to $output: $length flops (1 to 1300), clocks [dict keys $clocks] (wanted $clock), [expr {$end eq {} ? {no end} : "ends at $end"}]"
}
result [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on the chains"

if {$misses} {
    puts "check_top_floorplan: FAIL, $misses misses"
    exit 1
}
puts "check_top_floorplan: PASS"
