set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
read_db $out/8_global_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# detailed routes
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/9_route_drc.rpt -or_seed $route_seed -verbose 1
check_antennas -report_file $out/9_antennas.rpt

write_db $out/9_detail_route.odb
write_def $out/9_detail_route.def
