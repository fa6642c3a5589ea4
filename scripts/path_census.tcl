# Path census of a routed database at a given functional period: every
# failing endpoint of one mode and one corner, with its worst path's
# startpoint, slack and the cells on the path, for scripts/path_census.py
# to sort by class. One session for each corner and mode, so that the
# session holds that corner's delays alone.
#   CENSUS_DB      routed database
#   CENSUS_CORNER  slow or fast
#   CENSUS_MODE    func, shift or capture
#   CENSUS_PERIOD  clk_core's period in ns
#   CENSUS_OUT     the endpoint table written (tab-separated)
#   CENSUS_STAGE   placed: a placed database, with ideal clocks and wires
#                  estimated from placement (routed when unset)
set corner $::env(CENSUS_CORNER)
set mode $::env(CENSUS_MODE)
source $::env(FLOW_SETTINGS)
read_db $::env(CENSUS_DB)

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

set placed [expr {[info exists ::env(CENSUS_STAGE)] && $::env(CENSUS_STAGE) eq "placed"}]
set ::env(SIGNOFF_MODE) $mode
if {!$placed} {
    set ::clock_tree_built 1
}
set ::clk_core_period $::env(CENSUS_PERIOD)
read_sdc constraints/ssw_engine.sdc
if {!$placed} {
    set_propagated_clock [all_clocks]
}

source $platform/setRC.tcl
if {$placed} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $extraction_rules
    set spef [file rootname $::env(CENSUS_OUT)].spef
    write_spef $spef
    read_spef $spef
}

# every endpoint under the margin, its worst path only
set margin [expr {[info exists ::env(CENSUS_MARGIN)] ? $::env(CENSUS_MARGIN) : 0.0}]
set out [open $::env(CENSUS_OUT) w]
puts $out "# mode $mode, corner $corner ($suffix), clk_core period $::env(CENSUS_PERIOD) ns, [file tail $::env(CENSUS_DB)]"
puts $out "check\tslack_ns\tstartpoint\tendpoint\tcells"
foreach {check min_max} {setup max hold min} {
    set paths [find_timing_paths -path_delay $min_max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set cells {}
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {[string first / $name] < 0} continue
            set inst [file dirname $name]
            if {[lindex $cells end] ne $inst} { lappend cells $inst }
        }
        puts $out [format "%s\t%.4f\t%s\t%s\t%s" $check [get_property $path slack] $start $end [join $cells " "]]
    }
}
close $out
puts "census: [file tail $::env(CENSUS_OUT)] written"
