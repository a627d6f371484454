# Hand-off netlists of one level

set block_name $::env(BLOCK)
set out $::env(VIEW_OUT)
foreach lib [concat $::env(SLOW_LIBS_LIST) $::env(MACRO_LIBS_LIST)] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# Masters without signal pins: taps, fill and decaps
set physical {}
set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [$inst getMaster]
}
dict for {master count} $counts {
    set signals 0
    foreach term [$master getMTerms] {
        incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
        puts "\[stage\] $block_name physical cell [$master getName] x $count"
    }
}

# Logical netlist, and the one for LVS with every cell and the supplies
write_verilog -remove_cells $physical $out/$block_name.v
write_verilog -include_pwr_gnd $out/$block_name.pg.v
set stream [open $::env(VIEW_LOGS)/${block_name}_physical.txt w]
puts $stream [join [lsort $physical] \n]
close $stream
puts "\[stage\] $block_name netlists written, [llength [$block getInsts]] instances, [llength $physical] physical masters"
