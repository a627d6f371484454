# Flat timing of nlm_top

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set tile_master nlm_tile
set tile_count 8
set label "flat_timing: $mode $corner"
file mkdir $out

# Stop on anything that leaves the result in doubt
proc refuse {text} {
    global label
    puts "$label: FAIL, $text"
    exit 2
}

# Check the inputs
switch $corner {
    slow {set cell_libs $::env(SLOW_LIBS_LIST)}
    fast {set cell_libs $::env(FAST_LIBS_LIST)}
    default {refuse "unknown corner $corner"}
}
set setup_margin [expr {[info exists ::env(FLAT_SETUP_MARGIN)] ? $::env(FLAT_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(FLAT_HOLD_MARGIN)] ? $::env(FLAT_HOLD_MARGIN) : 0}]
if {![string is double -strict $setup_margin] || ![string is double -strict $hold_margin]} {
    refuse "margins '$setup_margin' and '$hold_margin' are not numbers of ps"
}
set sdc constraints/nlm_top/$mode.sdc
foreach input [concat $top_netlist $top_spef $tile_netlist $tile_spef $sdc $cell_libs $::env(MACRO_LIBS_LIST)] {
    if {![file readable $input]} {
        refuse "missing input $input"
    }
}
puts "$label: top $top_netlist, tile $tile_netlist"

# Read one corner's cells and the SRAMs' typical views, then both netlists
foreach lib [concat $cell_libs $::env(MACRO_LIBS_LIST)] {
    read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier nlm_top

# Every tile copy must be linked to the tile netlist, not left as a box
set tiles {}
foreach cell [get_cells u_tile*] {
    if {[get_property $cell ref_name] eq $tile_master} {
        lappend tiles [get_full_name $cell]
    }
}
set tiles [lsort $tiles]
if {[llength $tiles] != $tile_count} {
    refuse "[llength $tiles] tile instances, $tile_count expected"
}
foreach tile $tiles {
    set inside [llength [get_cells $tile/*]]
    if {$inside == 0} {
        refuse "$tile is not linked to the tile netlist"
    }
}
puts "$label: $tile_count tiles linked, [llength [get_cells $tile/*]] cells in each"

# Parasitics: the top, then the one tile file at each copy. ASAP7 has one
# set of extraction rules, so the same files serve both corners.
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# Constraints of the mode, with built trees
set ::nlm_mode $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every loaded net annotated. Unused outputs of adder cells have no net in
# the SPEF, or no net at all in the netlist, so drivers without loads are set
# aside.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set stream [open $out/annotation.rpt]
set annotation [read $stream]
close $stream
if {![regexp {Found \d+ unannotated} $annotation]} {
    refuse "no annotation report"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0
        && [llength [get_ports -quiet -of_objects $net]] == 0)} {
        incr unloaded
    } else {
        lappend unannotated $name
    }
}
puts "$label: [llength $unannotated] loaded nets without parasitics, $unloaded unloaded drivers set aside"
if {[llength $unannotated]} {
    refuse "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0] (see $out/annotation.rpt)"
}

# Worst setup and hold, in ps
proc worst {delay} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set setup_wns [worst max]
set hold_wns [worst min]
if {$setup_wns eq "" || $hold_wns eq ""} {
    refuse "no constrained path"
}
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# Judge against the margins, setup at the slow corner and hold at the fast one
set setup_bar [expr {$corner eq "slow" ? $setup_margin : 0}]
set hold_bar [expr {$corner eq "fast" ? $hold_margin : 0}]
if {$setup_bar != 0 || $hold_bar != 0} {
    puts [format "%s: setup judged against %+.1f ps, hold against %+.1f ps" $label $setup_bar $hold_bar]
}
set ok [expr {$setup_wns >= $setup_bar && $hold_wns >= $hold_bar}]
set verdict [expr {$ok ? "pass" : "FAIL"}]
set line [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %s" \
    $label $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
puts $line
set summary [open $out/summary.txt w]
puts $summary $line
close $summary

# Worst five paths through the tile ports, each way
set boundary [get_pins [lmap tile $tiles {string cat $tile /*}]]
set report [open $out/boundary.txt w]
foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack \
        -group_path_count 5 -endpoint_path_count 1]
    set paths [lrange $paths 0 4]
    foreach path $paths {
        set text [format "%s: %s across a tile edge %.1f ps, %s to %s" $label $check \
            [sta::time_sta_ui [$path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $text
        puts $report $text
    }
}
close $report
report_checks -path_delay max -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/boundary_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt

# Clock arrivals at the registers on each side of every tile edge, in the
# functional mode only
proc arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}
proc mean {values} {
    return [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}
proc register_of {pin} {
    return [get_full_name [get_cells -of_objects $pin]]
}
if {$mode eq "func"} {
    set clocks [open $out/clock_arrivals.tsv w]
    puts $clocks "group\tside\tregisters\tmean_ps\tmin_ps\tmax_ps"
    foreach tile $tiles {
        set inside {}
        set outside {}
        set through [get_pins $tile/*]
        foreach path [find_timing_paths -path_delay max -from [all_registers -clock_pins] -through $through \
                -to [all_registers -data_pins] -group_path_count 1000 -endpoint_path_count 1] {
            foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
                set register [register_of $pin]
                if {[string match $tile/* $register]} {
                    dict set inside $register 1
                } else {
                    dict set outside $register 1
                }
            }
        }
        foreach side {inside outside} {
            set registers [dict keys [set $side]]
            if {![llength $registers]} {
                refuse "no register $side $tile on a path across its edge"
            }
            set values [lmap register $registers {arrival $register/CLK}]
            puts $clocks [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $tile $side [llength $values] [mean $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }

    # Registers at the pass-through ports
    set registers {}
    foreach path [find_timing_paths -path_delay max -from [get_ports {pt_in_*}] -group_path_count 1000 -endpoint_path_count 1] {
        dict set registers [register_of [get_property $path endpoint]] 1
    }
    foreach path [find_timing_paths -path_delay max -to [get_ports {pt_out_*}] -group_path_count 1000 -endpoint_path_count 1] {
        dict set registers [register_of [get_property $path startpoint]] 1
    }
    set values [lmap register [dict keys $registers] {arrival $register/CLK}]
    if {![llength $values]} {
        refuse "no register at the pass-through ports"
    }
    puts $clocks [format "passthrough\tports\t%d\t%.1f\t%.1f\t%.1f" [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    close $clocks
    puts "$label: clock arrivals written to $out/clock_arrivals.tsv"
}

if {!$ok} {
    exit 1
}
