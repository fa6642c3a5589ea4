set out $::env(ECO_OUT)
source $::env(FLOW_SETTINGS)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
source flow/libraries.tcl
foreach macro $::env(SRAM_MACROS) {
    read_lef [macro_view lef $macro.lef]
}
read_def $out/spliced.def
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# antennas and timing of the spliced routes
check_antennas -report_file $out/eco_antennas.rpt
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/eco_routed.spef
read_spef $out/eco_routed.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out/eco_hold.rpt
# paths through the change: every spare's, or on a base that an earlier
# change has already edited, those of the cells whose outputs these edits
# connect
set new_cells [get_cells spare_*]
if {[info exists ::env(ECO_NEW_CELL_EDITS)]} {
    set block [ord::get_db_block]
    set names {}
    set file [open $::env(ECO_NEW_CELL_EDITS)]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] ne "eco_connect"} continue
        lassign $line command name pin
        if {[[[$block findInst $name] findITerm $pin] isOutputSignal]} { lappend names $name }
    }
    close $file
    if {[llength $names] == 0} { error "no cell output is connected by $::env(ECO_NEW_CELL_EDITS)" }
    set new_cells [get_cells [lsort -unique $names]]
}
set new_pins [get_pins -of_objects $new_cells -filter "direction == output"]
report_checks -path_delay max -corner slow -through $new_pins -digits 3 > $out/eco_new_setup.rpt
report_checks -path_delay min -corner fast -through $new_pins -digits 3 > $out/eco_new_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical.rpt

write_db $out/eco_final.odb
write_def $out/final.def
write_verilog $out/ssw_engine_eco.v
