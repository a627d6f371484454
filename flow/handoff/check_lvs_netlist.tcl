# Read-back of one level's netlist for LVS against its layout

set top $::env(CHECK_CELL)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
set block [ord::get_db_block]

# Components of the layout's DEF
set components -1
set stream [open $::env(CHECK_DEF)]
while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} {
        break
    }
}
close $stream

# Every cell of the layout, each joined to both supplies
set faults {}
set instances [llength [$block getInsts]]
if {$instances != $components} {
    lappend faults "$instances instances in the netlist, $components components in $::env(CHECK_DEF)"
}
set report [open $::env(CHECK_REPORT) w]
puts $report "netlist $::env(CHECK_NETLIST): $instances instances, layout $components components"
foreach supply $::env(CHECK_SUPPLIES) {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        lappend faults "no supply net $supply"
        continue
    }
    puts $report "supply $supply: [llength [$net getITerms]] cell pins"
    puts "handoff: $top supply $supply joins [llength [$net getITerms]] cell pins"
}
set unpowered 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    lappend faults "$unpowered supply pins of cells left open"
}
foreach fault $faults {
    puts $report "FAIL $fault"
    puts "handoff: FAIL $top $fault"
}
close $report
if {[llength $faults]} {
    exit 1
}
puts "handoff: $top LVS netlist read, $instances instances as in the layout"
