# nlm_tile abstract and timing views

# One session a corner: with several corners loaded, every view would get
# the slow corner's clock-to-output, which hides hold misses at the top.
source flow/nlm_tile/settings.tcl
set corner $::env(VIEW_CORNER)
set libraries [dict create slow SLOW_LIBS_LIST typical TYPICAL_LIBS_LIST fast FAST_LIBS_LIST]
foreach lib [concat $::env([dict get $libraries $corner]) $::env(MACRO_LIBS_LIST)] {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/nlm_tile/eco/nlm_tile.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/nlm_tile/eco/nlm_tile.spef
set out $::env(BUILD_DIR)/nlm_tile/abstract

# Timing view
write_timing_model -library_name nlm_tile_$corner -cell_name nlm_tile $out/nlm_tile_$corner.lib
puts "\[stage\] $corner timing view: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Port-register clock arrival
# The view's clock tree delay is that of the latest register in the tile, while the top
# exchanges data only with the port registers. The top balances its tile clock pins with
# the mean arrival written here.
set port_registers {}
foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 2000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [$path pin]]] 1
}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 2000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [$path startpoint]]] 1
}
set arrivals {}
foreach register [dict keys $port_registers] {
    set clock_pins [get_pins -quiet $register/CLK]
    if {[llength $clock_pins]} {
        lappend arrivals [get_property $clock_pins arrival_max_rise]
    }
}
if {![llength $arrivals]} {
    error "no port registers found for the clock arrival"
}
set port_clock [expr {[::tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
set stream [open $out/nlm_tile_port_clock_$corner.txt w]
puts $stream [format "port_register_clock_ps %.1f" $port_clock]
puts $stream "port_registers [llength $arrivals]"
close $stream
puts "\[stage\] $corner port-register clock: [llength $arrivals] registers, mean [format %.1f $port_clock] ps"

# Abstract, once
# The top routes over the tile on M7 alone, so every layer up to M6 is
# blocked over the whole tile, apart from the pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/nlm_tile.lef
    puts "\[stage\] abstract written to $out/nlm_tile.lef"
}
