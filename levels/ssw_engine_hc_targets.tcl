# outline
# the locked die-area goal, and a die wide enough for the north row to start
# clear of u_map_even's pin edge
set outline {
    die_width {2150.0 -}
    die_area  {3080000.0 3260000.0}
    aspect    {1.4 1.6}
    core_rows {1 -}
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
# u_state keeps a strip of at least 120 um between its halo and u_map_even's
# for the bank's registers and the head-skew room, and u_pat0 a strip of
# about 33 um beside u_map_odd's for the bank's read registers
set macro_edge_reach 25.0
set macro_places {
    u_map_even {{edge west} {edge north}}
    u_map_odd  {{edge west} {edge south}}
    u_state    {{edge north} {from west 509.0 511.0} {east_of u_map_even 160.0 -}}
    u_rro      {{edge north} {east_of u_state 39.0 41.0} {level_with u_state -1.0 1.0}}
    u_pat0     {{from west 419.0 421.0} {from south 39.0 41.0}}
    u_pat1     {{east_of u_pat0 39.0 41.0} {level_with u_pat0 -1.0 1.0}}
    u_gain     {{edge east} {centre_y -10.0 10.0}}
}

# spacing and halos
set macro_spacing 40.0
set macro_neighbours {
    {u_map_even u_state}
    {u_state u_rro}
    {u_map_odd u_pat0}
    {u_pat0 u_pat1}
}
set macro_halo 20.0

# pins: ports, die edge, span along the edge
# a span end is a coordinate in um, a macro side with an optional offset in um,
# or - for none; each group has its own span, so their order along the edge
# is held too, and the west and east groups stay inside their openings
set pin_groups {
    {cmd_*}                      west  {u_map_odd north 20.0} 669.0
    {smp_*}                      west  669.0                  779.0
    {act_*}                      west  779.0                  {u_map_even south -20.0}
    {wr_*}                       east  -                      {u_gain south}
    {pes_*}                      east  {u_gain north 20.0}    1008.0
    {sts_*}                      east  1008.0                 {u_rro south -20.0}
    {scan_* test_mode rst_core_n} south {u_pat0 west}         {u_pat0 east}
    {clk_core}                   south {u_pat0 east}          {u_pat1 west}
    {bist_*}                     south {u_pat1 west}          {u_pat1 east}
}

# the pattern row stands 40 um above the die edge, so that the south pins
# under it keep a strip clear of its halo
set pin_strip_depth 15.0

# utilisation, cells and macros over the core
set utilisation 52.0
set utilisation_tolerance 1.0

# head-skew rooms beside both map banks' address pins
set reserve_density 40
set reserve_rooms 2

# scan
set scan_chains 8
set scan_balance 1
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set scan_path_cells {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}

# routing
set signal_layers Metal1-Metal5
