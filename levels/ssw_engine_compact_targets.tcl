# outline
# the die-area goal replaces release 1.0's width rule, and the core's 292
# whole rows must hold the 1,100.24 um east stack
set outline {
    die_area  {- 1900000.0}
    aspect    {1.4 1.6}
    core_rows {292 292}
}

# macro orientations
# the wide macros face each other in pairs across the state and pattern channels
set macro_orient {
    u_map_even R90
    u_map_odd  R90
    u_state    R0
    u_rro      MX
    u_pat1     R0
    u_pat0     MX
    u_gain     R0
}

# macro places
# terms: edge SIDE (within the edge reach of the die edge), from SIDE LOW HIGH,
# east_of, west_of, under or level_with UNIT LOW HIGH, centre_y LOW HIGH;
# distances in um, - for an open end
set macro_edge_reach 25.0
set macro_places {
    u_map_even {{edge west} {edge north}}
    u_map_odd  {{edge west} {edge south} {under u_map_even 269.5 271.5}}
    u_state    {{edge east} {edge north}}
    u_rro      {{edge east} {under u_state 119.5 120.5}}
    u_pat1     {{edge east} {under u_rro 39.5 40.5}}
    u_pat0     {{edge east} {edge south} {under u_pat1 320.0 324.0}}
    u_gain     {{edge north} {east_of u_map_even 0 -} {west_of u_state 0 -}}
}

# spacing and halos
set macro_spacing 40.0
set macro_neighbours {
    {u_map_even u_map_odd}
    {u_map_even u_gain}
    {u_gain u_state}
    {u_state u_rro}
    {u_rro u_pat1}
    {u_pat1 u_pat0}
}
set macro_halo 20.0

# pins: ports, die edge, span along the edge
# a span end is a coordinate in um, a macro side with an optional offset in um,
# or - for none; every span lies inside its opening, clear of the halos
set pin_groups {
    {cmd_* smp_* act_*}                           west  448.0              678.0
    {wr_*}                                        east  {u_pat0 north 20.0} {u_pat1 south -20.0}
    {pes_* sts_*}                                 east  824.0              904.0
    {scan_* test_mode rst_core_n bist_* clk_core} south 221.0              872.0
    {clk_core}                                    south 537.0              557.0
}
set pin_strip_depth 15.0

# utilisation, cells and macros over the core
# the outline sets this figure: release 1.0's cell area and the macros over
# the largest core inside the die-area goal
set utilisation 67.8
set utilisation_tolerance 1.0

# density reserve beside the map address registers
set reserve_density 50

# scan
set scan_chains 8
set scan_balance 1
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set scan_path_cells {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}

# routing
set signal_layers Metal1-Metal5
