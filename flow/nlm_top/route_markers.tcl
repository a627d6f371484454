# Routing again the nets of leftover router markers

# A marker that the router leaves after its last iteration is often a short or a
# spacing fault between two nets at one crowded corner, such as the mouth of the
# centre channel. Taking those nets' wires off and routing them again among the
# finished wires lets them find another way; extraction refuses a layout with a
# short. Returns the markers left.
proc marker_count {file} {
    if {![file exists $file]} {
        return 0
    }
    set stream [open $file]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $count
}

proc marker_nets {file} {
    set nets {}
    if {![file exists $file]} {
        return $nets
    }
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
                dict set nets $name 1
            }
        }
    }
    close $stream
    return [dict keys $nets]
}

proc route_markers_again {stage report count} {
    global settings
    set block [ord::get_db_block]
    for {set round 1} {$count > 0 && $round <= $settings(route_marker_rounds)} {incr round} {
        set nets [marker_nets $report]
        global_route -start_incremental
        set taken 0
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr taken
            }
        }
        global_route -end_incremental
        if {!$taken} {
            puts "\[stage\] $stage: round $round, no wire of the marked nets to take off"
            break
        }
        file delete $report
        detailed_route -output_drc $report -droute_end_iter $settings(route_iterations) \
            -droute_time_limit $settings(route_seconds)
        set count [marker_count $report]
        puts "\[stage\] $stage: round $round, $taken nets routed again, $count violations"
    }
    return $count
}
