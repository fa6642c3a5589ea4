set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
read_db $out/4_global_place.odb
source flow/libraries.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]

# flops whose reset pin is held by a tie cell, through any repair buffers
proc reset_is_tied {flop} {
    set net [[$flop findITerm RESET_B] getNet]
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tie* $cell]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf_|inv_|dlygate)} $cell]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# chain order
# each chain takes one strip of the core, west to east, with equal counts; it
# runs north up the strip's west half and back south down its east half, so
# both ends lie near the scan pins on the south edge
set chains {}
set total [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $up $down] { lindex $entry 0 }]

    # the scan output must be known after a functional reset, so the chain
    # ends on the nearest flop that the reset clears; a synchronizer's first
    # stage may not drive it, which would give that stage a second reader
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $order $index]
        set first_stage 0
        foreach pattern $scan_first_stages {
            if {[string match $pattern [string map {\\ ""} [$candidate getName]]]} {
                set first_stage 1
            }
        }
        if {!$first_stage && ![reset_is_tied $candidate]} {
            break
        }
    }
    if {$index < 0} {
        error "chain $chain has no flop with a reset"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains $order
}

proc buffer_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc q_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[string map {\\ ""} [$flop getName]]_scan_q"]
        $q connect $net
    }
    return $net
}

# stitching
# scan_in reaches the first SCD through its port buffer, and the last Q takes
# over the buffer that held scan_out low
set chain_file [open $out/scan_chains.txt w]
set chain 0
foreach order $chains {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [buffer_load $port_net]
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
        set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $previous
        $buffer setLocation {*}[[lindex $order 0] getLocation]
        $buffer setPlacementStatus PLACED
    } else {
        set previous [[$buffer findITerm X] getNet]
    }

    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [q_net $flop]
        puts $chain_file "$chain [string map {\\ ""} [$flop getName]]"
    }

    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [[$port_net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$driver getName], not a port buffer"
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
    $driver setLocation {*}[[lindex $order end] getLocation]
    puts "chain $chain: [llength $order] flops"
    incr chain
}
close $chain_file

# ties left without readers
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
        }
        break
    }
}

# spare cells, on levels that carry them
if {[info exists spare_prefix]} {
    source flow/spares.tcl
}

# scan_en, reset and other wide nets get their buffer trees
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

report_net -connections [get_nets scan_en]
write_db $out/5_scan_stitch.odb
write_def $out/5_scan_stitch.def
