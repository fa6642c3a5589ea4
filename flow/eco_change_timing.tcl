set out $::env(ECO_OUT)
source $::env(FLOW_SETTINGS)
read_db $out/eco_final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $out/eco_routed.spef

# data inputs of the changed registers
set pins {}
foreach pattern $::env(ECO_REGISTERS) {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} { error "no register matches $pattern" }
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/D]
        if {[llength $pin] == 0} { error "[get_full_name $cell] has no data input" }
        lappend pins $pin
    }
}

# the changed registers at both corners, and the worst paths
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -to $pins -digits 3 > $out/eco_register_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -to $pins -digits 3 > $out/eco_register_hold_$corner.rpt
}
report_checks -path_delay max -corner slow -sort_by_slack -digits 3 > $out/eco_worst_setup.rpt
report_checks -path_delay min -sort_by_slack -digits 3 > $out/eco_worst_hold.rpt
