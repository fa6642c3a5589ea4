# outline
# the core starts on whole sites and rows, so tracks at 0.48 and 0.42 from
# the die origin meet the cell pins
set die_area {0 0 1922.88 1281.42}
set core_area {10.08 11.34 1912.80 1270.08}
set track_pitch {0.48 0.42}

# macros: unit, master, orientation, lower left corner of the turned outline
set macro_places {
    u_map_even RM_IHPSG13_1P_512x32_c2_bm_bist R90    10.08   844.78
    u_map_odd  RM_IHPSG13_1P_512x32_c2_bm_bist R90    10.08    20.0
    u_state    RM_IHPSG13_1P_512x64_c2_bm_bist R0    250.0   1070.08
    u_rro      RM_IHPSG13_1P_512x64_c2_bm_bist R0   1074.48  1070.08
    u_pat0     RM_IHPSG13_1P_256x64_c2_bm_bist MX    250.0     40.0
    u_pat1     RM_IHPSG13_1P_256x64_c2_bm_bist MX   1074.48    40.0
    u_gain     RM_IHPSG13_1P_256x32_c2_bm_bist R270 1784.10   432.39
}
set macro_halo 20.0

# room for the head-skew change beside the map address pins
set skew_room_units {u_map_even u_map_odd}
set skew_room_width 120.0
set skew_room_margin 60.0
set skew_room_density 40

# pins: ports, edge, span in um
set pin_groups {
    {smp_data[*] smp_valid}                               left   590  690
    {act_data[*] act_valid}                               left   700  810
    {cmd_data[*] cmd_valid cmd_ready}                     left   470  580
    {wr_nrz[*] wr_gate wr_phase[*]}                       right  200  420
    {pes_data[*] pes_valid pes_ready}                     right  880  960
    {sts_data[*] sts_valid sts_ready}                     right  980 1060
    {scan_in[*] scan_out[*] scan_en test_mode rst_core_n} bottom 300 1000
    {bist_*}                                              bottom 1100 1800
    {clk_core}                                            bottom 1050 1058
}
set pin_layers {Metal3 Metal2}

# routing
# Metal2 takes most of the pin access, so the estimate keeps most of it back
set signal_layers Metal1-Metal5
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# placement
set place_density 0.62
set place_seed 1

# spare cells
# groups of one mix on a lattice of diamonds: a group every 2r along a row of
# groups, rows of groups r apart and offset by r, so that no point is more than
# r from a group in x plus y; a group takes four cell rows as wide as its
# flop, so that it fits the 33.6 um strips beside the east macros
set spare_prefix spare_
set spare_group {inv 2 nand2 2 nor2 2 xnor2 1 mux2 1 aoi21 1 oai21 1 buf4 1 delay 1 flop 1 diode 2}
set spare_lattice 140.0
set spare_edge_clearance 5.0
set spare_group_width 16.8
set spare_group_rows 4

# a row point further than this from a group gets one of its own, 10 um
# inside the specification's 150 um
set spare_reach 140.0

# the room set: the head-skew patch on the spare mix (on the bases built, inv
# 42 to 44, nand2 25 to 34, nor2 19 to 25, xnor2 13 to 14, aoi21 19 to 20,
# oai21 24 and 8 flops,
# as the synthesised cones differ a little with the base's repair) and at
# least 30% more of each kind, which the change record checks against the
# mapping's needs and the spares it takes, with delay cells for hold, buffers
# for signals past the fanout limit (the mapping took five to seven), and diodes.
# It is one block, placed after global placement at the middle of the
# registers that the change rewires (the map address registers) and reads
# (the spiral index). The placer puts those registers beside the scheduler,
# 600 um from the map banks' pins, and the patch mapped onto spares beside the
# pins missed setup by 7.1 ns (runs/07_spare.rst, build E), so the set follows
# the registers rather than the pins. The floorplan's rooms beside the pins
# keep their density limit, as in release 1.0.
set spare_room_names {head_skew}
set spare_room_anchors {
    head_skew {u_map_even.macro_addr* u_map_odd.macro_addr* u_scheduler.spiral*}
}
set spare_room_block_width 60.0
set spare_room_set {inv 60 nand2 48 nor2 33 xnor2 20 aoi21 28 oai21 34 flop 12 mux2 2 buf4 12 delay 8 diode 16}

# every spare input is tied: resets and the NAND2 inputs high, the rest and
# the diodes low, at most seven pins a tie net, five ties a group
set spare_tie_high {flop RESET_B nand2 *}
set spare_tie_pins 7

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

# routed repair
# extraction by the rules that sign-off uses
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set routed_hold_margin 0.05
set antenna_margin 10

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
