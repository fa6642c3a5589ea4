set out $::env(ECO_OUT)
file mkdir $out
source $::env(FLOW_SETTINGS)
read_db $::env(ECO_START)
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]

# the base layout as it stands
remove_fillers
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set base_count [dict size $base_cells]

global_route -start_incremental

# netlist procedures
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# antenna diodes are no loads
proc is_diode {inst} {
    string match {sg13g2_antennanp*} [[$inst getMaster] getName]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { incr count }
    }
    return $count
}

proc place_of {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$object getInst] getLocation]
}

# every net that carries the same signal as the root, through buffers
proc buffered_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
                ![string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# the nearest copy of a signal whose driver has a load to spare
proc nearest_net {nets x y} {
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[load_count $net] >= 8 && [llength $nets] > 1} continue
        set driver [driver_of $net]
        if {$driver eq ""} {
            set terms [$net getBTerms]
            if {[llength $terms] == 0} continue
            set driver [lindex $terms 0]
        }
        lassign [place_of $driver] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { set best [lindex $nets 0] }
    return $best
}

# cones of the changed registers, from the new netlist
source $::env(ECO_CONES)

# new cells take the prefix of the cones, which keeps them apart from an
# earlier change's cells in the database
set cell_prefix [expr {[info exists ::env(ECO_CELL_PREFIX)] ? $::env(ECO_CELL_PREFIX) : "eco_"}]

set new_nets [dict create]
proc new_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
}

proc old_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "net $name is not in the design" }
    return $net
}

# new cells and their own nets
set added {}
set pending {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend added $inst
    foreach pin_ref $pins {
        lassign $pin_ref pin ref
        lassign $ref kind net_name
        switch $kind {
            new { [$inst findITerm $pin] connect [new_net $net_name] }
            old { lappend pending [list $inst $pin [old_net $net_name]] }
            tie { lappend pending [list $inst $pin tie$net_name] }
        }
    }
}

# reconnected and new registers
# new flops take the scan twin of their cell, as in the scan swap
set rewired {}
set old_inputs {}
set new_flops {}
foreach entry $eco_registers {
    lassign $entry name master pins
    set inst [$block findInst $name]
    if {$master ne ""} {
        if {$inst ne "NULL"} { error "$name is already in the design" }
        set scan_master [string map {sg13g2_dfrbpq_ sg13g2_sdfrbpq_} $master]
        set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
        lappend new_flops $inst
        lappend added $inst
    } elseif {$inst eq "NULL"} {
        error "register $name is not in the design"
    }
    foreach pin_ref $pins {
        lassign $pin_ref pin ref
        lassign $ref kind net_name
        set iterm [$inst findITerm $pin]
        if {$master eq ""} {
            lappend old_inputs [$iterm getNet]
            $iterm disconnect
            lappend rewired $inst
        }
        switch $kind {
            new { $iterm connect [new_net $net_name] }
            old { lappend pending [list $inst $pin [old_net $net_name]] }
            tie { lappend pending [list $inst $pin tie$net_name] }
        }
    }
}

# first places
# each new cell goes to the mean place of the cells that it meets, the
# existing ones fixed, until the places settle
set anchors [dict create]
foreach item $pending {
    lassign $item inst pin net
    if {[string match tie* $net]} continue
    set driver [driver_of $net]
    set place [expr {$driver eq "" ? [place_of [lindex [$net getBTerms] 0]] : [place_of $driver]}]
    dict lappend anchors [$inst getName] $place
}
foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach place [expr {[dict exists $anchors [$inst getName]] ? [dict get $anchors [$inst getName]] : {}}] {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
        incr count
    }
    if {$count == 0} {
        lassign [[lindex $rewired 0] getLocation] sum_x sum_y
        set count 1
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc settle {cells} {
    for {set round 0} {$round < 30} {incr round} {
        foreach inst $cells {
            set places [expr {[dict exists $::anchors [$inst getName]] ? [dict get $::anchors [$inst getName]] : {}}]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer ne $inst} { lappend places [$peer getLocation] }
                }
            }
            if {[llength $places] == 0} continue
            set sum_x 0
            set sum_y 0
            foreach place $places {
                incr sum_x [lindex $place 0]
                incr sum_y [lindex $place 1]
            }
            $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
        }
    }
}
settle $added

# existing signals, each from its nearest copy
set tie_count 0
foreach item $pending {
    lassign $item inst pin net
    lassign [$inst getLocation] x y
    if {[string match tie* $net]} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_$net] ${cell_prefix}tie_[incr tie_count]]
        set tie_net [odb::dbNet_create $block ${cell_prefix}tie_net_$tie_count]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
        }
        [$inst findITerm $pin] connect $tie_net
        $tie setLocation $x $y
        lappend added $tie
        continue
    }
    [$inst findITerm $pin] connect [nearest_net [buffered_nets $net] $x $y]
}

# clock and scan enable of the new flops
# each flop joins the nearest leaf of the ungated clock tree that drives fewer
# than 8 sinks, so the tree itself keeps its cells and places. A leaf drives
# flops or clock gates and no tree buffer. The tree builder fills most flop
# leaves to 8, so a clock gate leaf can be nearest. Leaves of the SRAM clock
# pins are left alone, because a load there delays the macro clock and eats
# the hold margin of its input registers.
set clock_root [[$block findBTerm clk_core] getNet]
set scan_root [[$block findBTerm scan_en] getNet]
set leaves {}
foreach net [lrange [buffered_nets $clock_root] 1 end] {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match {sg13g2_buf_*} $master] || ![string match {sg13g2_*} $master]} {
            set sinks 0
            break
        }
        incr sinks
    }
    if {$sinks > 0} { lappend leaves $net }
}
set scan_nets [buffered_nets $scan_root]
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set leaf [nearest_net $leaves $x $y]
    if {[load_count $leaf] >= 8} { error "no clock leaf with a sink to spare for [$flop getName]" }
    set sum_x 0
    set sum_y 0
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] px py
        incr sum_x $px
        incr sum_y $py
    }
    set sinks [load_count $leaf]
    [$flop findITerm CLK] connect $leaf
    $flop setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    puts "[$flop getName]: clock leaf [$leaf getName] ([load_count $leaf] sinks)"
}

# new flops stand among the other sinks of their leaf, to keep the clock
# wire and slew of the leaf as built, and the other new cells follow them
set followers {}
foreach inst $added {
    if {$inst ni $new_flops} { lappend followers $inst }
}
settle $followers
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    [$flop findITerm SCE] connect [nearest_net $scan_nets $x $y]
}

# dead gates
# the old cones of the reconnected registers lose their loads, and cells whose
# outputs drive nothing go, back to the registers, ports and macros
set removed 0
set destroyed [dict create]
set queue $old_inputs
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $destroyed $net]} continue
    if {[load_count $net] > 0} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match {sg13g2_*df*} $master] || [string match {sg13g2_*lgcp*} $master]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} { set busy 1 }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
            lappend queue $input
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
            foreach load [$output getITerms] {
                if {[is_diode [$load getInst]]} {
                    odb::dbInst_destroy [$load getInst]
                    incr removed
                }
            }
            $iterm disconnect
            dict set destroyed $output 1
            odb::dbNet_destroy $output
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "eco cells added [llength $added], removed $removed"
global_connect

# scan chains
# each new flop follows the nearest flop of a chain that is at most one flop
# longer than the shortest, so the chains stay within two flops of each other
set chain_of [dict create]
set chains [dict create]
set chain_file [open $::env(ECO_SCAN_CHAINS)]
while {[gets $chain_file line] >= 0} {
    lassign $line chain name
    dict lappend chains $chain $name
}
close $chain_file
proc plain {name} { string map {\\ ""} $name }
foreach flop [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $new_flops] {
    lassign [$flop getLocation] x y
    set shortest [tcl::mathfunc::min {*}[lmap {chain names} $chains { llength $names }]]
    set best ""
    dict for {chain names} $chains {
        if {[llength $names] > $shortest + 1} continue
        foreach name [lrange $names 0 end-1] {
            set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
            if {$inst eq "NULL"} continue
            lassign [$inst getLocation] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain $name $inst]
                set best_distance $distance
            }
        }
    }
    lassign $best chain name previous
    set names [dict get $chains $chain]
    set position [lsearch -exact $names $name]
    set next [$block findInst [string map {\[ \\[ \] \\]} [lindex $names [expr {$position + 1}]]]]
    [$flop findITerm SCD] connect [[$previous findITerm Q] getNet]
    set next_scan [$next findITerm SCD]
    $next_scan disconnect
    $next_scan connect [[$flop findITerm Q] getNet]
    dict set chains $chain [linsert $names [expr {$position + 1}] [plain [$flop getName]]]
}
set chain_file [open $out/scan_chains.txt w]
dict for {chain names} $chains {
    foreach name $names { puts $chain_file "$chain $name" }
    puts "chain $chain: [llength $names] flops"
}
close $chain_file

# legal places for the new cells alone
# existing cells are locked, so only new cells move into the free sites of
# the low-density region beside the map address registers
proc lock_base {status} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            set base [dict get $::base_cells [$inst getName]]
            if {[lindex $base 0] eq [[$inst getMaster] getName]} { $inst setPlacementStatus $status }
        }
    }
}
foreach inst $added { $inst setPlacementStatus PLACED }
lock_base LOCKED
detailed_placement
lock_base PLACED

# timing and hold on the touched paths
# existing cells and the nets that no new cell reaches are dont_touch during
# repair, so it sizes and buffers the change alone and leaves the rest of the
# closed layout as it is
proc hold_base {flag} {
    set free [dict create]
    foreach inst [$::block getInsts] {
        if {[dict exists $::base_cells [$inst getName]]} {
            $inst setDoNotTouch $flag
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set free [$iterm getNet] 1 }
        }
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $free $net]} { $net setDoNotTouch $flag }
    }
}
hold_base 1
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
hold_base 0
lock_base LOCKED
detailed_placement
lock_base PLACED
check_placement -verbose

# routes of the changed nets
# nets of new, moved and resized cells, the spliced scan nets and the new
# register inputs among them
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $base_cells $name]}]
    if {!$changed} {
        lassign [dict get $base_cells $name] master place
        set changed [expr {$master ne [[$inst getMaster] getName] || $place ne [$inst getLocation]}]
    }
    if {!$changed} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/eco_route_drc.rpt -or_seed $route_seed -verbose 1

# antennas of the new routes
lock_base LOCKED
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
lock_base PLACED
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/eco_route_drc.rpt -or_seed $route_seed -verbose 1
check_antennas -report_file $out/eco_antennas.rpt

# what moved
set moved 0
set resized 0
dict for {name base} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $base master place
    if {$place ne [$inst getLocation]} { incr moved }
    if {$master ne [[$inst getMaster] getName]} { incr resized }
}
puts "eco cells: base $base_count, now [llength [$block getInsts]], moved $moved, resized $resized, nets rerouted [dict size $touched]"

# timing on extracted parasitics
extract_parasitics -ext_model_file $extraction_rules
# the timer sees the extracted wires once they are read back
write_spef $out/eco_routed.spef
read_spef $out/eco_routed.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out/eco_hold.rpt
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells ${cell_prefix}*]] -digits 3 > $out/eco_new_paths.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical.rpt
report_design_area
write_db $out/eco_routed.odb
if {$moved > 300} { error "$moved existing cells moved, more than 300" }

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/eco_final.odb
write_def $out/final.def
write_verilog $out/ssw_engine_eco.v
