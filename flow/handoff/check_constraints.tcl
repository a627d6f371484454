# Read-back of one level's mode constraints and power intent

set top $::env(CHECK_CELL)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $top

# Each mode in turn, as sign-off reads them
set faults {}
set stream [open $::env(CHECK_REPORT) w]
foreach sdc $::env(CHECK_SDCS) {
    if {[catch {read_sdc $sdc} message]} {
        lappend faults "$sdc not read: $message"
        continue
    }
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    puts $stream "[file tail $sdc]: clocks [join $clocks {, }]"
    puts "handoff: $top [file tail $sdc] read, clocks [join $clocks {, }]"
    if {![llength $clocks]} {
        lappend faults "$sdc defines no clock"
    }
}

# Power intent
if {[info exists ::env(CHECK_UPF)] && $::env(CHECK_UPF) ne ""} {
    if {[catch {read_upf -file $::env(CHECK_UPF)} message]} {
        lappend faults "$::env(CHECK_UPF) not read: $message"
    } else {
        puts $stream "[file tail $::env(CHECK_UPF)]: read"
        puts "handoff: $top [file tail $::env(CHECK_UPF)] read"
    }
}
foreach fault $faults {
    puts $stream "FAIL $fault"
    puts "handoff: FAIL $top $fault"
}
close $stream
if {[llength $faults]} {
    exit 1
}
