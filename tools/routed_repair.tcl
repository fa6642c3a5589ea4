# routed repair hook of the layout tool, sourced by flow/10_eco.tcl
# repair_routed_timing is the tool's own command: each round repairs timing,
# hold and limits on extracted parasitics, routes and extracts again, and
# undoes a round that loses; with OpenROAD alone the same step is
# repair_timing and repair_design after extract_parasitics, then detailed_route
# with routed_any_gain set, a round that gains anything is kept, since the
# SRAM read pins' own load limits stay broken and a round that mends one net's
# limit alone does not otherwise count
set gains [expr {[info exists routed_any_gain] ? {-all_gains} : {}}]
repair_routed_timing -hold_margin $routed_hold_margin {*}$gains \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $route_seed]
