# outline
# 1,686.72 x 1,126.44 um, a core of 292 rows; the core starts on whole sites
# and rows, so tracks at 0.48 and 0.42 from the die origin meet the cell pins
set die_area {0 0 1686.72 1126.44}
set core_area {10.08 11.34 1676.64 1115.10}
set track_pitch {0.48 0.42}

# macros: unit, master, orientation, lower left corner of the turned outline
# map banks in the west column at the core's corners, 270.48 um apart; the
# east stack flush with the core's east edge, from the north: u_state and
# u_rro facing across the 120 um state channel, 40 um, then u_pat1 and u_pat0
# facing across the pattern channel; u_gain on the north edge, 40 um west of
# the stack, with its pins over the estimator
set macro_places {
    u_map_even RM_IHPSG13_1P_512x32_c2_bm_bist R90    10.08   698.46
    u_map_odd  RM_IHPSG13_1P_512x32_c2_bm_bist R90    10.08    11.34
    u_state    RM_IHPSG13_1P_512x64_c2_bm_bist R0    892.16   923.76
    u_rro      RM_IHPSG13_1P_512x64_c2_bm_bist MX    892.16   612.42
    u_pat1     RM_IHPSG13_1P_256x64_c2_bm_bist R0    892.16   453.64
    u_pat0     RM_IHPSG13_1P_256x64_c2_bm_bist MX    892.16    11.34
    u_gain     RM_IHPSG13_1P_256x32_c2_bm_bist R0    435.52   996.32
}
set macro_halo 20.0

# room for the head-skew change beside the map address pins
set skew_room_units {u_map_even u_map_odd}
set skew_room_width 120.0
set skew_room_margin 60.0
set skew_room_density 40

# pins: ports, edge, span in um
# each span lies inside its opening, clear of the 20 um halos: the west
# groups between the map banks, wr_* in the pattern channel, pes_* and sts_*
# in the state channel, and the south groups under the middle region
set pin_groups {
    {cmd_data[*] cmd_valid cmd_ready}                     left   450  526
    {smp_data[*] smp_valid}                               left   530  640
    {act_data[*] act_valid}                               left   644  676
    {wr_nrz[*] wr_gate wr_phase[*]}                       right  180  420
    {pes_data[*] pes_valid pes_ready}                     right  826  852
    {sts_data[*] sts_valid sts_ready}                     right  856  902
    {scan_in[*] scan_out[*] scan_en test_mode rst_core_n} bottom 226  520
    {clk_core}                                            bottom 543  551
    {bist_*}                                              bottom 574  868
}
set pin_layers {Metal3 Metal2}

# routing
# Metal2 takes most of the pin access, so the estimate keeps most of it back
set signal_layers Metal1-Metal5
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# placement
set place_density 0.65
set place_seed 1

# scan
# repairs may size a scan flop up, never to another kind
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set scan_chains 8
set scan_first_stages {u_reset_sync.port_sync?0?*}

# clock tree
# leaves take seven sinks, one under the fanout limit of 8, so that the
# head-skew revision's new flops can join existing leaves
set cts_cluster_size 7
set cts_max_skew 0.25
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# repair
# sign-off times the slow corner with 1.12 times the extracted capacitance,
# which the flow's nominal extraction does not see, so limits keep a margin
set hold_margin 0.1
set slew_margin 15
set cap_margin 15
set route_seed 1

# The repair after the clock tree took the buffer off scan_in[7], which then
# met a flop directly, so each port's buffer is kept out of it.
set keep_port_buffers 1
set port_buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# routed repair
# extraction by the rules that sign-off uses
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set routed_hold_margin 0.05
set antenna_margin 10
# u_sts_fifo.out_data[9] runs round the macro stack to its pin, and only the
# routed repair sees its load (306 fF at sign-off's slow corner against 300)
set routed_any_gain 1

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
