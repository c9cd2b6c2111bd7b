read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# the bump layers cover everything else
set options {}
foreach layer [concat M8 M9 V7 V8 $::env(HIDE_LAYERS)] {
    lappend options -display_option [list Layers/$layer false]
}
# cells show only once they span a few pixels, so a placed picture is cut to the area around the spine
if {$::env(IMAGE_AREA) ne ""} {
    lappend options -area $::env(IMAGE_AREA)
}
save_image {*}$options -width $::env(IMAGE_WIDTH) $::env(IMAGE)
