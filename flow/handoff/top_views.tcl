# nlm_top hand-off views

# One session a corner and mode, as for the tile's views
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)
set libraries [dict create slow SLOW_LIBS_LIST typical TYPICAL_LIBS_LIST fast FAST_LIBS_LIST]
foreach lib [concat $::env([dict get $libraries $corner]) $::env(VIEW_TILE_LIB)] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# Constraints of the mode, without drivers
set ::nlm_mode $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_propagated_clock [all_clocks]

# Parasitics of sign-off, or extracted here where it left none
if {[file exists $::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
    puts "\[stage\] $mode $corner: parasitics from $::env(VIEW_SPEF)"
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(VIEW_LOGS)/nlm_top_$corner.extracted.spef
    read_spef $::env(VIEW_LOGS)/nlm_top_$corner.extracted.spef
    puts "\[stage\] $mode $corner: parasitics extracted, no sign-off file at $::env(VIEW_SPEF)"
}
report_parasitic_annotation

# Timing view
write_timing_model -library_name nlm_top_${mode}_$corner -cell_name nlm_top $out/nlm_top_${mode}_$corner.lib
puts "\[stage\] $mode $corner timing view: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Abstract, once
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/nlm_top.lef
    puts "\[stage\] abstract written to $out/nlm_top.lef"
}
