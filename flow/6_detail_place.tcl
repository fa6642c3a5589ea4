set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
read_db $out/5_scan_stitch.odb
source flow/libraries.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# legal places
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing at the slow corner, scan flops, clock gates and derates in
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/6_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end -digits 3 > $out/6_setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $out/6_hold.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_electrical.rpt
report_design_area

write_db $out/6_detail_place.odb
write_def $out/6_detail_place.def
