# Read-back of one level's SPEF onto its netlist

set top $::env(CHECK_CELL)
set report_file $::env(CHECK_REPORT)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
read_spef $::env(CHECK_SPEF)

# Drivers left without parasitics
report_parasitic_annotation -report_unannotated > $report_file.annotation
set stream [open $report_file.annotation]
set text [read $stream]
close $stream
set unannotated 0
set partial 0
set drivers {}
foreach line [split $text \n] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
        set unannotated $count
    } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        lappend drivers $name
    }
}
if {![regexp {Found \d+ unannotated drivers} $text]} {
    puts "handoff: FAIL $top annotation report not understood"
    exit 1
}

# A driver whose net has no load carries no wire, and sign-off's extraction
# writes no net for it. Every other driver must be annotated.
set dangling {}
set missing {}
foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne ""} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$loads > 0} {
        lappend missing "$name ($loads loads)"
    } else {
        lappend dangling $name
    }
}

set stream [open $report_file w]
puts $stream "netlist $::env(CHECK_NETLIST)"
puts $stream "spef $::env(CHECK_SPEF)"
puts $stream "nets [llength [get_nets *]]"
puts $stream "unannotated drivers $unannotated, partially annotated $partial"
puts $stream "unannotated drivers without load [llength $dangling]: [join $dangling { }]"
foreach name $missing {
    puts $stream "FAIL unannotated driver $name"
}
if {$partial} {
    puts $stream "FAIL $partial partially annotated drivers"
}
close $stream
puts "handoff: $top [file tail $::env(CHECK_SPEF)]: $unannotated unannotated drivers, [llength $dangling] of them without load, $partial partially annotated"
if {[llength $missing] || $partial} {
    puts "handoff: FAIL $top [file tail $::env(CHECK_SPEF)]: [llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
    exit 1
}
puts "handoff: $top [file tail $::env(CHECK_SPEF)] read onto its netlist"
