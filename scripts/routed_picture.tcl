set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    set view $platform/lef/$macro.lef
    if {![file exists $view]} { set view $::env(SRAM_DIR)/lef/$macro.lef }
    read_lef $view
}
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PREFIX)_routed.png
