# modes
# sign-off names the mode; synthesis and the layout steps run without one and
# leave scan_en and test_mode free, so that the shift and reset bypass paths
# are timed and repaired at the functional period too
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {layout func shift capture}} {
    error "no constraints for mode $mode"
}

# clock
# the functional period is release 1.0's 8.51 ns unless the level's
# constraints set clk_core_period first (the speed grade: 7.5 ns); the port
# budgets below stay in nanoseconds in every grade
if {![info exists ::clk_core_period]} {
    set ::clk_core_period 8.51
}
if {$mode in {shift capture}} {
    set clock_name clk_test
    create_clock -name clk_test -period 20.0 [get_ports clk_core]
} else {
    set clock_name clk_core
    create_clock -name clk_core -period $::clk_core_period [get_ports clk_core]
}
set_clock_uncertainty -setup 0.26 [get_clocks $clock_name]
set_clock_uncertainty -hold 0.05 [get_clocks $clock_name]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# case analysis
if {$mode eq "func"} {
    # functional: scan muxes on D, clock gates by their enables, reset synchronized
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # shift: scan muxes on SCD, clock gates open, reset synchronizer bypassed
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "capture"} {
    # capture: functional D paths under the tester clock, reset synchronizer bypassed
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
# the block's timing views are written without port drivers
# (sdc_no_port_drivers), since a timing model would count the clock port's
# driver into every arc
if {![info exists ::sdc_no_port_drivers] || !$::sdc_no_port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# electrical limits
# the SRAM views give A_DOUT a load limit of 6.4e-14 pF, the datasheet's 64 fF
# written in farads, which no wire meets; these pins are held to 64 fF instead
set_max_capacitance 0.064 [get_pins -hierarchical *u_macro/A_DOUT*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# read channel, west
set_input_delay {*}$outside -min 0.0 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -max 3.8 [get_ports {smp_data[*] smp_valid}]

# actuator command, west
set_input_delay {*}$outside -min 0.0 [get_ports {act_data[*] act_valid}]
set_input_delay {*}$outside -max 3.4 [get_ports {act_data[*] act_valid}]

# command stream, west
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$outside -max 3.4 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports cmd_ready]
set_output_delay {*}$outside -max 3.4 [get_ports cmd_ready]

# write path, east
set_output_delay {*}$outside -min 0.0 [get_ports {wr_nrz[*] wr_gate wr_phase[*]}]
set_output_delay {*}$outside -max 4.3 [get_ports {wr_nrz[*] wr_gate wr_phase[*]}]

# position error and status streams, east
# pes_ready and sts_ready have no port register: they steer the read side of
# their FIFO in the same cycle, so their paths end deep in the FIFO
set_input_delay {*}$outside -min 0.0 [get_ports {pes_ready sts_ready}]
set_input_delay {*}$outside -max 3.4 [get_ports {pes_ready sts_ready}]
set_output_delay {*}$outside -min 0.0 [get_ports {pes_data[*] pes_valid sts_data[*] sts_valid}]
set_output_delay {*}$outside -max 3.4 [get_ports {pes_data[*] pes_valid sts_data[*] sts_valid}]

# memory test, south
# the bist pins are registered at the pins and run at the functional clock,
# so they take the command stream's 3.4 ns each way (4.85 ns left inside)
set_input_delay {*}$outside -min 0.0 [get_ports {bist_en bist_sel[*] bist_addr[*] bist_wen bist_ren bist_pattern[*]}]
set_input_delay {*}$outside -max 3.4 [get_ports {bist_en bist_sel[*] bist_addr[*] bist_wen bist_ren bist_pattern[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports bist_fail]
set_output_delay {*}$outside -max 3.4 [get_ports bist_fail]

# scan, south
# scan_in and scan_out take the write path's 4.3 ns, so the layout's single
# constraint at the functional period closes them; at the 20 ns shift clock
# that leaves 15.4 ns for the wire between a port and its chain end
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 4.3 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 4.3 [get_ports {scan_out[*]}]
# scan_en and test_mode are static within a mode; 3.4 ns leaves their buffer
# trees to every SE, SCE and reset bypass pin 4.85 ns at the functional period
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 3.4 [get_ports {scan_en test_mode}]

# reset
# rst_core_n is asserted asynchronously and released through the synchronizer
# (through the bypass straight to every flop in test modes), so it has no clock
# at the pin: its paths are bounded to 5.0 ns, which holds a release through
# the bypass and the reset tree (3.4 ns to 4,800 pins at slow after placement)
# inside one functional period, and its removal is left to the synchronizer
# or the tester
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
