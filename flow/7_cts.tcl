set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
read_db $out/6_detail_place.odb
source flow/libraries.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# clock tree
# the kit's fanout limit of 8 binds the tree too; the SRAM clock pins hang on
# the same tree as the flops, and the clock gates are kept as the RTL has them
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -no_gate_clones

# port budgets against the tree
# the constraints are read again once the tree stands, so that port delays
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
source flow/constraints.tcl

# clock advance at the SRAMs
# where the level's settings ask for it, each SRAM is clocked ahead of the
# registers at its pins, which gives the read path the time that its input
# paths have to spare
if {[info exists macro_clock_advance]} {
    source flow/macro_clock.tcl
    estimate_parasitics -placement
    advance_macro_clocks $macro_clock_advance
}

# port buffers
# where the settings ask for it, the buffer at each port is kept out of the
# repair, which can take one away from a tight scan input and leave the port
# meeting logic directly
if {[info exists keep_port_buffers]} {
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $port_buffer_masters} { $inst setDoNotTouch 1 }
        }
    }
}

# timing repair
# repair meets each endpoint's hold requirement from the Liberty, the SRAM
# inputs' 1 ns at slow included; hold_margin only adds to that requirement
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 3 > $out/7_clock_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/7_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out/7_hold.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/7_electrical.rpt
report_design_area

write_db $out/7_cts.odb
write_def $out/7_cts.def
