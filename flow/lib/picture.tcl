read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(KIT_DIR)/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)

gui::set_display_controls "Layers/*" visible false
save_image -width 260 $::env(IMAGE)
