# outline
# 2,174.88 x 1,447.74 um, 4,531 sites by 383 rows, set at RTL freeze from
# the first full pass so that the routed design fills 52% of the core; the
# core starts on whole sites and rows, so tracks at 0.48 and 0.42 from the
# die origin meet the cell pins
set die_area {0 0 2174.88 1447.74}
set core_area {10.08 11.34 2164.80 1436.40}
set track_pitch {0.48 0.42}

# macros: unit, master, orientation, lower left corner of the turned outline
# the map banks stand at the west edge's corners, 20 um from the die edge;
# the north row starts at x = 510 um, clear of u_map_even's pin edge and the
# strip of its registers; the south row stands 40 um above the die edge and
# starts at x = 420 um, so that rows remain between its halo and u_map_odd's
# for the bank's lowest read registers
set macro_places {
    u_map_even RM_IHPSG13_1P_1024x32_c2_bm_bist R90    10.08  1011.10
    u_map_odd  RM_IHPSG13_1P_1024x32_c2_bm_bist R90    10.08    20.0
    u_state    RM_IHPSG13_1P_1024x64_c2_bm_bist R0    510.0   1091.28
    u_rro      RM_IHPSG13_1P_1024x64_c2_bm_bist R0   1334.48  1091.28
    u_pat0     RM_IHPSG13_1P_256x64_c2_bm_bist  MX    420.0     40.0
    u_pat1     RM_IHPSG13_1P_256x64_c2_bm_bist  MX   1244.48    40.0
    u_gain     RM_IHPSG13_1P_256x32_c2_bm_bist  R270 2036.10   515.55
}
set macro_halo 20.0

# room for the head-skew change beside the map address pins
set skew_room_units {u_map_even u_map_odd}
set skew_room_width 120.0
set skew_room_margin 60.0
set skew_room_density 40
# the read registers of each bank stand in a column at its pin edge, outside
# the room, which therefore starts that column's width further east
set skew_room_offset 20.0

# pins: ports, edge, span in um
# release 1.0's edges and order, each span inside its opening: the west
# groups between the map banks' halos with the sample bus at the die centre,
# wr_* under u_gain, pes_* and sts_* between u_gain and u_rro, and the south
# groups under the pattern row with clk_core in the gap between its macros
set pin_groups {
    {cmd_data[*] cmd_valid cmd_ready}                     left   554  664
    {smp_data[*] smp_valid}                               left   674  774
    {act_data[*] act_valid}                               left   784  894
    {wr_nrz[*] wr_gate wr_phase[*]}                       right  285  505
    {pes_data[*] pes_valid pes_ready}                     right  956 1006
    {sts_data[*] sts_valid sts_ready}                     right 1010 1068
    {scan_in[*] scan_out[*] scan_en test_mode rst_core_n} bottom 470 1170
    {bist_*}                                              bottom 1270 1970
    {clk_core}                                            bottom 1220 1228
}
set pin_layers {Metal3 Metal2}

# routing
# Metal2 takes most of the pin access, so the estimate keeps most of it back
set signal_layers Metal1-Metal5
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# placement
set place_density 0.62
set place_seed 1

# deep macro reads
# each read data bit of a 1,024-word macro goes straight into its read
# register, which stands on the first free sites outside the halo at its pin
# and is kept there; repair leaves these nets alone
set deep_read_units {u_map_even u_map_odd u_state u_rro}
set deep_read_rows 4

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

# clock advance at the SRAMs
# the 1,024-word macros give read data up to 7.96 ns after the clock at slow
# with the derate, which leaves no room at 8.51 ns when a macro and its read
# registers are clocked together; 0.5 ns at the tree keeps 0.45 ns at sign-off
set macro_clock_advance 0.5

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

# The router's pin patches on u_rro.rdata[12]'s Q, at the flop's edge, leave
# a Metal1 spacing fault beside the abutting tie cell that sign-off's tiled
# check finds and the router's own check passes, so the tie cell is moved.
set route_pad_cells {macro_tie_855}

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
