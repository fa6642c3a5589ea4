# timing of a metal-only change after global route: the patched DEF (spares
# rewired, the changed nets without wires) routed globally as a whole, with
# the flow's layer adjustments, and timed on those routes. A trial only: no
# route is kept. The base's detailed wires are taken off first, since the
# global router routes only nets without wires and the estimate from global
# routes gives a net with wires but no global route no wire parasitics.
set out $::env(ECO_OUT)
source $::env(FLOW_SETTINGS)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
source flow/libraries.tcl
foreach macro $::env(SRAM_MACROS) {
    read_lef [macro_view lef $macro.lef]
}
read_def $out/patched.def
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set unwired 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "trial: detailed wires taken off $unwired nets before global route"
global_route -congestion_report_file $out/trial_congestion.rpt
estimate_parasitics -global_routing
set new_pins [get_pins -of_objects [get_cells spare_*] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $new_pins -format full_clock_expanded \
    -digits 3 > $out/trial_new_setup.rpt
report_checks -path_delay min -corner fast -through $new_pins -digits 3 > $out/trial_new_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# the level's changed registers, when given: the paths into their D pins
if {[info exists ::env(ECO_TRIAL_REGISTERS)] && $::env(ECO_TRIAL_REGISTERS) ne ""} {
    set d_pins {}
    foreach pattern $::env(ECO_TRIAL_REGISTERS) {
        foreach cell [get_cells $pattern] {
            lappend d_pins [get_pins [get_full_name $cell]/D]
        }
    }
    if {[llength $d_pins] == 0} {
        error "no changed register matches $::env(ECO_TRIAL_REGISTERS)"
    }
    report_checks -path_delay max -corner slow -to $d_pins -format full_clock_expanded \
        -digits 3 > $out/trial_changed_setup.rpt
    report_checks -path_delay min -corner fast -to $d_pins -digits 3 > $out/trial_changed_hold.rpt
}
