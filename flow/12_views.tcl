# Hand-off views and reports of a routed database.
#
# One session for each corner and each kind of view, so that what a session
# writes holds that corner's delays alone:
#   VIEW_DB      routed database
#   VIEW_DIR     the revision's views folder
#   VIEW_CORNER  slow or fast
#   VIEW_KIND    model: parasitics, timing view, abstract and netlist
#                func, shift or capture: the mode's resolved SDC and timing report
#                check: reads the resolved SDC of VIEW_MODE (from VIEW_SDC_DIR)
#                and compares its port slacks with those of the mode's session
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
source $::env(FLOW_SETTINGS)
read_db $::env(VIEW_DB)
file mkdir $views $views/reports $views/work

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro $::env(SRAM_MACROS) {
    set view $platform/lib/${macro}_$macro_suffix.lib
    if {![file exists $view]} { set view $sram_dir/lib/${macro}_$macro_suffix.lib }
    read_liberty -corner $corner $view
}

# the mode's constraints with the built tree; the timing view is written
# without port drivers, since it would count the clock port's driver into
# every arc
proc read_mode {mode {drivers 1}} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    set ::sdc_no_port_drivers [expr {!$drivers}]
    foreach sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/ssw_engine.sdc"}] {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
}

# parasitics of this corner, read back so that timing sees the wires
proc parasitics {spef} {
    global platform extraction_rules
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_spef $spef
}

# worst slacks of the paths that start or end at a port, for the check of the
# resolved SDC; the clock and the reset (bounded by a max delay that ignores
# clock latency) are left out, since no port budget applies to them
proc port_slacks {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk_core rst_core_n}} { lappend inputs $port }
    }
    set result {}
    foreach {name min_max from_to} [list \
            in_setup max [list -from $inputs] in_hold min [list -from $inputs] \
            out_setup max [list -to [all_outputs]] out_hold min [list -to [all_outputs]]] {
        set path [lindex [find_timing_paths -path_delay $min_max {*}$from_to -group_path_count 1] 0]
        if {$path eq ""} { error "no $name path" }
        dict set result $name [format %.4f [get_property $path slack]]
    }
    return $result
}

proc clock_name {mode} {
    expr {$mode eq "func" ? "clk_core" : "clk_test"}
}

if {$kind eq "model"} {
    read_mode func 0
    parasitics $views/ssw_engine_$corner.spef
    write_timing_model -library_name ssw_engine_$suffix -corner $corner $views/ssw_engine_$suffix.lib
    if {$corner eq "slow"} {
        write_abstract_lef $views/ssw_engine.lef
        write_verilog $views/ssw_engine.v
    }
} elseif {$kind in {func shift capture}} {
    set mode $kind
    set clock [clock_name $mode]
    read_mode $mode
    parasitics $views/work/${mode}_$corner.spef
    set report $views/reports/${mode}_$corner.rpt
    set title "$mode mode, $corner corner ($suffix), routed database [file tail $::env(VIEW_DB)]"
    set out [open $report w]
    puts $out "# Timing of the $title"
    puts $out "# written by flow/12_views.tcl; parasitics extracted from the routed database"
    puts $out ""
    puts $out "worst setup slack   [format %.3f [worst_slack -max]] ns   total negative [format %.3f [total_negative_slack -max]] ns"
    puts $out "worst hold slack    [format %.3f [worst_slack -min]] ns   total negative [format %.3f [total_negative_slack -min]] ns"
    close $out

    # setup paths at the slow corner, hold paths at the fast one, the worst
    # three of each path group
    set min_max [expr {$corner eq "slow" ? "max" : "min"}]
    set check [expr {$corner eq "slow" ? "setup" : "hold"}]
    with_output_to_variable paths {
        report_checks -path_delay $min_max -group_path_count 3 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
    with_output_to_variable latency { report_clock_latency -clock $clock -digits 3 }
    with_output_to_variable skew {
        report_clock_skew -setup -clock $clock -digits 3
        report_clock_skew -hold -clock $clock -digits 3
    }

    # insertion delay at the registers alone: report_clock_skew above also
    # counts the clock gates' enable checks. Only the registers of this
    # mode's clock count: a spare flop's clock pin is tied low and has no
    # arrival.
    proc mean_arrival {pin} {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} { error "no clock arrival at [get_full_name $pin]" }
        expr {($late + $early) / 2.0}
    }
    set macro_pins [get_pins -hierarchical *u_macro/A_CLK]
    if {[llength $macro_pins] != 7} {
        error "[llength $macro_pins] SRAM clock pins found, where the block has 7"
    }
    set macro_names [lmap pin $macro_pins { get_full_name $pin }]
    set macro_arrivals [lmap pin $macro_pins { mean_arrival $pin }]
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {[get_full_name $pin] in $macro_names} continue
        lappend arrivals [mean_arrival $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    set out [open $report a]
    puts $out ""
    puts $out "## Clock $clock: insertion delay (mean of early and late arrival at each clock pin)"
    puts $out [format "flip-flops %5d pins   min %.3f   mean %.3f   max %.3f   spread %.3f ns" \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    puts $out [format "SRAMs      %5d pins   min %.3f                max %.3f ns" [llength $macro_arrivals] \
        [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    puts $out ""
    puts $out "## Clock latency"
    puts $out $latency
    puts $out "## Clock skew (with the clock gates' enable checks)"
    puts $out $skew
    puts $out "## Worst $check paths, three of each path group"
    puts $out $paths
    close $out

    # resolved SDC: the port budgets count from the registers' mean clock
    # arrival, which the constraints give as a reference pin; here that pin's
    # arrival at this corner becomes a plain number. An input delay gets the
    # late arrival for -max and the early one for -min, which times inputs
    # exactly as the reference pin does. An output delay loses the early
    # arrival for -max and the late one for -min: the reference pin's own
    # required time also gets the credit for the clock path that it shares
    # with the launching register (CRPR), which a port constraint cannot
    # carry, so outputs come out pessimistic by up to the pin's late-early gap.
    set raw $views/work/${mode}_$corner.sdc
    write_sdc -no_timestamp -digits 4 $raw
    set in [open $raw]
    set lines [split [read $in] "\n"]
    close $in
    set resolved {}
    set pins {}
    foreach line $lines {
        if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} continue
        if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                $line -> command value middle pin rest]} {
            if {[string match "* -min*" " $middle"]} {
                set min_max min
            } elseif {[string match "* -max*" " $middle"]} {
                set min_max max
            } else {
                error "resolved SDC: a port delay with a reference pin but no -min or -max: $line"
            }
            if {$command eq "set_input_delay"} {
                set sign 1
                set which $min_max
            } else {
                set sign -1
                set which [expr {$min_max eq "max" ? "min" : "max"}]
            }
            set arrival [get_property [get_pins $pin] arrival_${which}_rise]
            if {$arrival eq ""} { error "resolved SDC: no clock arrival at $pin" }
            dict set pins $pin $which $arrival
            lappend resolved [format "%s %.4f %s %s" $command [expr {$value + $sign * $arrival}] $middle $rest]
        } else {
            if {[string match "*-reference_pin*" $line]} {
                error "resolved SDC: a reference pin that was not resolved: $line"
            }
            lappend resolved $line
        }
    }
    if {[dict size $pins] != 1} {
        error "resolved SDC: port delays name [dict size $pins] reference pins, where one was expected"
    }
    set pin [lindex [dict keys $pins] 0]
    set late [dict get $pins $pin max]
    set early [dict get $pins $pin min]
    set out [open $views/ssw_engine_${mode}_$corner.sdc w]
    puts $out "# Constraints of the block in $mode mode at the $corner corner ($suffix), resolved from"
    puts $out "# the routed database [file tail $::env(VIEW_DB)] by flow/12_views.tcl: every value is a plain"
    puts $out "# number. Port delays count from the edge at the clk_core port. The budgets of the"
    puts $out "# specification count from the registers' mean clock arrival, here $pin's:"
    puts $out [format "# %.4f ns late and %.4f ns early at this corner. An input delay holds the late arrival" $late $early]
    puts $out "# for -max and the early one for -min; an output delay is reduced by the early arrival"
    puts $out "# for -max and the late one for -min, which leaves out the credit for the clock path that"
    puts $out "# the reference register shares with the launching one (pessimistic by at most"
    puts $out [format "# %.4f ns). Read it with this corner's Liberty and parasitics." [expr {$late - $early}]]
    puts $out [join $resolved "\n"]
    close $out
    set out [open $views/work/${mode}_$corner.ports w]
    puts $out [list [port_slacks] [expr {$late - $early}]]
    close $out
} elseif {$kind eq "check"} {
    # the resolved SDC of VIEW_MODE must give the ports the slacks that the
    # constraints with the reference pin gave in the mode's session
    set mode $::env(VIEW_MODE)
    source $platform/setRC.tcl
    read_sdc $::env(VIEW_SDC_DIR)/ssw_engine_${mode}_$corner.sdc
    read_spef $views/work/${mode}_$corner.spef
    set got [port_slacks]
    set in [open $views/work/${mode}_$corner.ports]
    lassign [string trim [read $in]] want gap
    close $in
    # inputs as the reference pin gives them; outputs no better, and worse by
    # no more than the reference pin's late-early gap
    set failed 0
    dict for {name slack} $want {
        set diff [expr {[dict get $got $name] - $slack}]
        if {[string match in_* $name]} {
            set ok [expr {abs($diff) <= 0.002}]
        } else {
            set ok [expr {$diff <= 0.002 && $diff >= -$gap - 0.002}]
        }
        set verdict [expr {$ok ? "ok" : "FAIL"}]
        if {!$ok} { set failed 1 }
        puts [format "%-4s %-7s %-5s %-9s reference pin %8.4f  resolved %8.4f" \
            $verdict $mode $corner $name $slack [dict get $got $name]]
    }
    if {$failed} { error "the resolved SDC does not give the ports their slacks" }
    puts "the resolved SDC of $mode mode agrees with the constraints at $corner"
} else {
    error "no views of kind $kind"
}
