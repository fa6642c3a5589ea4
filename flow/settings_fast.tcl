# the speed grade keeps release 1.0's outline, pins, macros, grid, scan and
# tree settings, and adds its own below
source flow/settings.tcl

# pins at release 1.0's places, layers and order, from its floorplan
set pin_places $::env(FLOW_OUT)/reference_pins.tcl

# phase accumulator at the east edge
# the accumulator with its wedge timer, and the configuration registers that
# feed it, sit between the pattern row and u_gain, beside the wr_* pins
set place_regions {
    phase_east {1690.0 180.0 1900.0 410.0}
    {u_phase_acc.* u_config.cfg_freq* u_config.cfg_run* u_config.cfg_wedge_len* u_config.cfg_num_wedges*}
}

# clock advance at the SRAMs
# the 512-word macros give read data 6.7 to 6.8 ns after the clock at slow
# with the derate, which leaves no room at 7.5 ns when the macro and its read
# registers are clocked together; 0.4 ns at the tree leaves 0.35 ns at sign-off
set macro_clock_advance 0.4
