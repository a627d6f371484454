# nlm_top layout picture

set stage_dir $::env(BUILD_DIR)/nlm_top/$::env(STAGE)
if {[info exists ::env(PICTURE_DIR)]} {
    set stage_dir $::env(PICTURE_DIR)
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS_LIST) $::env(MACRO_LEFS_LIST)] {
    read_lef $lef
}
read_def $stage_dir/nlm_top.def

# Hide the supply nets, which would cover the cells in the spine, and draw
# at 0.15 um a pixel, since coarser pictures leave out cells under a pixel
# high. The make rule scales the result down.
save_image -resolution 0.15 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $stage_dir/nlm_top_full.png
