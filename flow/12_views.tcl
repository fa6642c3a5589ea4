set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
source flow/settings.tcl
read_db $::env(VIEW_DB)
file mkdir $views

# one corner a session, so that the timing view holds that corner's delays alone
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro $::env(SRAM_MACROS) {
    set view $platform/lib/${macro}_$macro_suffix.lib
    if {![file exists $view]} { set view $sram_dir/lib/${macro}_$macro_suffix.lib }
    read_liberty -corner $corner $view
}

# functional mode, with the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/ssw_engine.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics and the timing view
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/ssw_engine_$corner.spef
write_timing_model -library_name ssw_engine_$suffix -corner $corner $views/ssw_engine_$suffix.lib

# views that do not depend on the corner
if {$corner eq "slow"} {
    write_abstract_lef $views/ssw_engine.lef
    write_verilog $views/ssw_engine.v
    write_sdc $views/ssw_engine_func.sdc
}
