set out $::env(FLOW_OUT)
source flow/settings.tcl
read_db $out/3_scan_swap.odb
source flow/libraries.tcl
source flow/constraints.tcl

# routing resources
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# port buffers
buffer_ports -inputs -outputs

# placement
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_tns
report_wns
report_design_area

write_db $out/4_global_place.odb
write_def $out/4_global_place.def
