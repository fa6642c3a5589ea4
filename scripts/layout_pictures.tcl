set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    set view $platform/lef/$macro.lef
    if {![file exists $view]} { set view $::env(SRAM_DIR)/lef/$macro.lef }
    read_lef $view
}
read_def $::env(PICTURE_DEF)

set prefix $::env(PICTURE_PREFIX)

# cells and macros
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    ${prefix}_layout.png

# congestion by the global router's estimate
source $::env(FLOW_SETTINGS)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    ${prefix}_congestion.png
