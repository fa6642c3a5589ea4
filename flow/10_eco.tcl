set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
read_db $out/9_detail_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom top

# antennas left by the router
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $route_seed

# timing on extracted parasitics
# the repair that routes and extracts again each round is the layout tool's
# own, so it stands in a hook with the tool notes
source tools/routed_repair.tcl

# violations that the route still has, by the router's checker over the whole
# design (the count of an incremental route covers only what it touched):
# their nets and those of the pins beside them are routed again, and a route
# that stays dirty stops the stage
source flow/route_clear.tcl
if {[info exists route_pad_cells]} {
    route_pad $route_pad_cells $bottom $top $route_seed
}
route_clear $out $bottom $top $route_seed 2.0 4

extract_parasitics -ext_model_file $extraction_rules
# the timer sees the extracted wires once they are read back
write_spef $out/10_eco.spef
read_spef $out/10_eco.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/10_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out/10_hold.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/10_electrical.rpt
check_antennas -report_file $out/10_antennas.rpt
report_design_area

write_db $out/10_eco.odb
write_def $out/10_eco.def
