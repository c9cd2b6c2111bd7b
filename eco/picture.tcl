read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# cells only, the new gates in one colour and the new flops in another
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
select -type Inst -name $::env(HIGHLIGHT_GATES) -highlight 2
foreach pattern $::env(HIGHLIGHT_FLOPS) {
    select -type Inst -name $pattern -highlight 0
}
save_image {*}$options -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
