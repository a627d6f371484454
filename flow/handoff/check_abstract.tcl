# Read-back of one level's abstract and one timing view

# Empty design with the kit, the blocks below and the view
set cell $::env(CHECK_CELL)
set report_file $::env(CHECK_REPORT)
set faults {}
set lines {}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
if {[catch {read_lef $::env(CHECK_LEF)} message]} {
    lappend faults "LEF $::env(CHECK_LEF) not read: $message"
}
if {[catch {read_liberty $::env(CHECK_LIB)} message]} {
    lappend faults "Liberty $::env(CHECK_LIB) not read: $message"
}

# Outline, pins and obstructions of the abstract
set lef_signals {}
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    lappend faults "no macro $cell in $::env(CHECK_LEF)"
} else {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    lappend lines [format "outline %.3f x %.3f um, class %s" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [$master getType]]
    set sides [dict create]
    set outside {}
    set placement [dict create]
    set supplies [dict create]
    foreach term [$master getMTerms] {
        set name [$term getName]
        set shapes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength $shapes]} {
            lappend faults "pin $name has no shape"
            continue
        }
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
                lappend outside "pin $name on $layer"
            }
        }
        if {[$term getSigType] in {POWER GROUND}} {
            dict set supplies $name [list [$term getSigType] [lsort -unique [lmap shape $shapes {lindex $shape 0}]] [llength $shapes]]
            continue
        }
        lappend lef_signals $name
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        set side inside
        if {$x0 <= 0} {
            set side left
        } elseif {$x1 >= $width} {
            set side right
        } elseif {$y0 <= 0} {
            set side bottom
        } elseif {$y1 >= $height} {
            set side top
        }
        dict incr sides "$side $layer"
        dict set placement $name "$side $layer"
        if {$side eq "inside"} {
            lappend faults "signal pin $name lies inside the outline, on no edge"
        }
    }
    dict for {key count} $sides {
        lappend lines "signal pins on $key: $count"
    }

    # Supply pins, each on its expected layer
    foreach expected $::env(CHECK_SUPPLIES) {
        lassign [split $expected :] name layer
        if {![dict exists $supplies $name]} {
            lappend faults "supply pin $name missing from the abstract"
            continue
        }
        lassign [dict get $supplies $name] type layers count
        lappend lines "supply pin $name ($type): $count shapes on $layers"
        if {$layer ni $layers} {
            lappend faults "supply pin $name has no shape on $layer"
        }
    }

    # Obstructions
    set blocked [dict create]
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict incr blocked $layer
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
            lappend outside "obstruction on $layer"
        }
    }

    # Nothing may lie past the outline, where it would meet an abutting block
    foreach shape [lsort -unique $outside] {
        lappend faults "$shape reaches past the outline"
    }
    lappend lines "shapes past the outline: [llength $outside]"
    if {![dict size $blocked]} {
        lappend faults "abstract has no obstructions"
    }
    lappend lines "obstructions on [join [dict keys $blocked] {, }]"
}

# Ports, capacitances and arcs of the timing view
set library_cells [get_lib_cells -quiet */$cell]
if {![llength $library_cells]} {
    lappend faults "no cell $cell in $::env(CHECK_LIB)"
} else {
    set library_name [get_name [get_property [lindex $library_cells end] library]]
    report_lib_cell $library_name/$cell > $report_file.cell
    set stream [open $report_file.cell]
    set cell_lines [split [read $stream] \n]
    close $stream
    set directions [dict create]
    set capacitance [dict create]
    set arcs [dict create]
    set arc {}
    foreach line $cell_lines {
        if {[regexp {^ (\S+) (input|output|inout)(?: (\S+))?$} $line -> port direction range]} {
            dict set directions $port $direction
            if {$range ne ""} {
                dict set capacitance $port $range
            }
        } elseif {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
            set arc [list $from $to]
        } elseif {[llength $arc] && [regexp {^  ([A-Za-z].*)$} $line -> role]} {
            lassign $arc from to
            dict lappend arcs $to "$from $role"
            if {$from ne $to} {
                dict lappend arcs $from "$to $role"
            }
            set arc {}
        }
    }
    set arc_count [llength [concat {*}[dict values $arcs]]]
    lappend lines "timing view $library_name: [dict size $directions] ports, $arc_count arc ends"
    if {!$arc_count} {
        lappend faults "timing view has no arcs"
    }

    # Ports of the abstract and of the view must agree
    set view_ports [dict keys $directions]
    foreach port $lef_signals {
        if {$port ni $view_ports} {
            lappend faults "pin $port of the abstract is not in the timing view"
        }
    }
    if {$master ne "NULL"} {
        foreach port $view_ports {
            if {$port ni $lef_signals} {
                lappend faults "port $port of the timing view is not in the abstract"
            }
        }
    }

    # Every input has a capacitance, and every port an arc unless listed
    set arcless {}
    dict for {port direction} $directions {
        if {$direction eq "input" && ![dict exists $capacitance $port]} {
            lappend faults "input $port has no capacitance"
        }
        if {![dict exists $arcs $port]} {
            lappend arcless $port
        }
    }
    foreach port $arcless {
        if {[lsearch -exact $::env(CHECK_ARCLESS) $port] < 0} {
            lappend faults "port $port has no arc in the timing view"
        }
    }
    lappend lines "ports without arcs: [llength $arcless] ([join [lsort -dictionary $arcless] { }])"
}

# Report, one port a line
set stream [open $report_file w]
foreach line $lines {
    puts $stream $line
    puts "handoff: $cell $line"
}
if {[info exists directions]} {
    foreach port [lsort -dictionary [dict keys $directions]] {
        set ends [expr {[dict exists $arcs $port] ? [lsort -unique [dict get $arcs $port]] : {}}]
        set cap [expr {[dict exists $capacitance $port] ? [dict get $capacitance $port] : "-"}]
        set where [expr {[info exists placement] && [dict exists $placement $port] ? [dict get $placement $port] : "- -"}]
        puts $stream [format "port %-20s %-6s %-13s cap %-12s %s" $port [dict get $directions $port] $where $cap [join $ends {, }]]
    }
}
foreach fault $faults {
    puts $stream "FAIL $fault"
    puts "handoff: FAIL $cell $fault"
}
close $stream
if {[llength $faults]} {
    puts "handoff: $cell abstract and view: [llength $faults] faults"
    exit 1
}
puts "handoff: $cell abstract and view read back"
