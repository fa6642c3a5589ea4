# outline
# two 784.48 um macros and their halos side by side need a die 1,880 um wide
set outline {
    die_width {1880.0 -}
    aspect    {1.4 1.6}
}

# macro orientations
set macro_orient {
    u_map_even R90
    u_map_odd  R90
    u_state    R0
    u_rro      R0
    u_pat0     MX
    u_pat1     MX
    u_gain     R270
}

# macro places
# terms: edge SIDE (within the edge reach of the die edge), from SIDE LOW HIGH,
# east_of, west_of, under or level_with UNIT LOW HIGH, centre_y LOW HIGH;
# distances in um, - for an open end
set macro_edge_reach 25.0
set macro_places {
    u_map_even {{edge west} {edge north}}
    u_map_odd  {{edge west} {edge south}}
    u_state    {{edge north} {from west 249.0 251.0}}
    u_rro      {{edge north} {east_of u_state 0 -}}
    u_pat0     {{from west 249.0 251.0} {from south 39.0 41.0}}
    u_pat1     {{east_of u_pat0 0 -} {level_with u_pat0 -1.0 1.0}}
    u_gain     {{edge east} {centre_y -10.0 10.0}}
}

# spacing and halos
set macro_spacing 40.0
set macro_neighbours {
    {u_state u_rro}
    {u_pat0 u_pat1}
}
set macro_halo 20.0

# pins: ports, die edge, span along the edge
# a span end is a coordinate in um, a macro side with an optional offset in um,
# or - for none
set pin_groups {
    {smp_* act_* cmd_*}                  west  {u_map_odd north} {u_map_even south}
    {wr_*}                               east  -                 {u_gain south}
    {pes_* sts_*}                        east  {u_gain north}    -
    {clk_core}                           south {u_pat0 east}     {u_pat1 west}
    {scan_* test_mode rst_core_n bist_*} south {u_pat0 west}     {u_pat1 east}
}

# the pattern row stands 40 um above the die edge, so that the south pins
# under it keep a strip clear of its halo
set pin_strip_depth 15.0

# utilisation, cells and macros over the core
# at most 55% in release 1.0's outline
set utilisation 53.0
set utilisation_tolerance 2.0

# density reserve beside the map address registers
set reserve_density 50

# scan
set scan_chains 8
set scan_balance 1
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set scan_path_cells {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}

# routing
set signal_layers Metal1-Metal5
