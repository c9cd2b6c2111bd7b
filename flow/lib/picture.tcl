proc env_or {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
    return $default
}

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(KIT_DIR)/lef/fakeram_256x128.lef
foreach lef [env_or EXTRA_LEFS {}] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# without a window the display controls cannot be set, so layers are hidden through save_image
set options {}
foreach layer [env_or HIDE_LAYERS {}] {
    lappend options -display_option [list Layers/$layer false]
}
set area [env_or IMAGE_AREA {}]
if {$area ne ""} {
    lappend options -area $area
}
file delete $::env(IMAGE)
save_image {*}$options -width [env_or IMAGE_WIDTH 260] $::env(IMAGE)
if {![file exists $::env(IMAGE)] || [file size $::env(IMAGE)] == 0} {
    error "no picture written to $::env(IMAGE)"
}
