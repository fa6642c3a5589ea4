# Clock arrival of each SRAM against the registers at its pins, in a routed
# database at one corner, with parasitics extracted in the session. At the
# slow corner each SRAM must be clocked MACRO_CLOCK_TARGET ns before the
# earliest of those registers; a shorter advance fails the report.
set corner $::env(MACRO_CLOCK_CORNER)
source $::env(FLOW_SETTINGS)
read_db $::env(MACRO_CLOCK_DB)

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

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $extraction_rules
set spef [file rootname $::env(MACRO_CLOCK_OUT)].spef
write_spef $spef
read_spef $spef

source flow/macro_clock.tcl
set target $::env(MACRO_CLOCK_TARGET)
set short 0
set out [open $::env(MACRO_CLOCK_OUT) w]
puts $out "# clock arrival at $corner ($suffix), mode func, [file tail $::env(MACRO_CLOCK_DB)], ns"
puts $out [format "%-26s %9s %9s %9s %9s %9s %9s" macro registers A_CLK earliest mean latest advance]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    set registers [macro_registers $macro]
    lassign [macro_arrivals $macro $registers] macro_arrival earliest mean latest advance
    set line [format "%-26s %9d %9.3f %9.3f %9.3f %9.3f %9.3f" $macro [llength $registers] \
        $macro_arrival $earliest $mean $latest $advance]
    if {$corner eq "slow" && $advance < $target} {
        append line "  short of $target"
        incr short
    }
    puts $out $line
}
close $out
if {$corner eq "slow"} {
    if {$short} {
        puts "FAIL macro_clock: $short SRAMs clocked less than $target ns before the registers at their pins"
        exit 1
    }
    puts "PASS macro_clock: every SRAM clocked at least $target ns before the registers at its pins"
}
