set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# libraries: slow cells first, they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    set view $platform/lib/${macro}_slow_1p08V_125C.lib
    if {![file exists $view]} { set view $sram_dir/lib/${macro}_slow_1p08V_125C.lib }
    read_liberty $view
}

# wires and sizes from the technology
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# cells left out
# plain flops are limited to sg13g2_dfrbpq_1, the one that the scan swap maps
# to sg13g2_sdfrbpq_1; clock gates come only from the RTL's wrapper
set_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*
}

# registers as written, for the rtl and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# module borders kept only for a count of cells by module
if {[info exists ::env(SYNTH_BY_MODULE)] && $::env(SYNTH_BY_MODULE)} {
    set_keep_hierarchy -all
}

# the level's sources, defines and constraints, from the make include
foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
}
read_rtl -top ssw_engine [lsort $::env(SYNTH_FILES)]

# a grade's own constraint files only set variables that the last file reads,
# and the reader sees only the script's variables, so they are sourced here
set sdc_files $::env(FLOW_SDC)
foreach sdc [lrange $sdc_files 0 end-1] {
    source $sdc
}
read_sdc -read_dir /opt/signoff [lindex $sdc_files end]

# instantiated clock gates stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/ssw_engine.v
