# Reads a revision's hand-off views in the static timer alone, as an
# integrator would: the corner's Liberty (cells and SRAMs), the routed
# netlist, a resolved SDC and the corner's parasitics. Any warning or error
# while reading fails the run; the worst slacks are printed for the record.
#   VIEWS    the views folder
#   CORNER   slow or fast
#   MODE     func, shift or capture
#   SDC      optional: another SDC to read in place of the resolved one
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views/ssw_engine_${mode}_$corner.sdc"}]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro $::env(SRAM_MACROS) {
    set view $platform/lib/${macro}_$macro_suffix.lib
    if {![file exists $view]} { set view $::env(SRAM_DIR)/lib/${macro}_$macro_suffix.lib }
    read_liberty $view
}
read_verilog $views/ssw_engine.v
link_design ssw_engine
read_sdc $sdc
read_spef $views/ssw_engine_$corner.spef
puts [format "views %s %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" \
    $views $mode $corner [worst_slack -max] [worst_slack -min]]
