set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

proc macro_view {kind name} {
    set view $::platform/$kind/$name
    if {[file exists $view]} { return $view }
    return $::sram_dir/$kind/$name
}

# setup at slow, hold at slow and fast
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner slow [macro_view lib ${macro}_slow_1p08V_125C.lib]
    read_liberty -corner fast [macro_view lib ${macro}_fast_1p32V_m55C.lib]
}
