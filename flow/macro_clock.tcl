# the registers at an SRAM's pins: those that its read data reach, and those
# that launch into its address, data, mask and enable pins
proc macro_registers {macro} {
    set registers {}
    foreach pin [get_pins $macro/A_DOUT*] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            lappend registers [get_full_name [get_cells -of_objects $end]]
        }
    }
    foreach pin [get_pins $macro/A_*] {
        if {[get_property $pin direction] ne "input" || [string match */A_CLK [get_full_name $pin]]} continue
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            set cell [get_cells -quiet -of_objects $start]
            if {$cell ne ""} { lappend registers [get_full_name $cell] }
        }
    }
    set clocked {}
    foreach register [lsort -unique $registers] {
        if {[get_pins -quiet $register/CLK] ne ""} { lappend clocked $register }
    }
    return $clocked
}

# clock arrival of the SRAM and of the registers at its pins, the latest of
# the session's corners: macro, earliest, mean and latest register, advance
proc macro_arrivals {macro registers} {
    set macro_arrival [get_property [get_pins $macro/A_CLK] arrival_max_rise]
    set arrivals [lsort -real [lmap register $registers {get_property [get_pins $register/CLK] arrival_max_rise}]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    list $macro_arrival [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals 0] - $macro_arrival}]
}

proc clock_loads {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# Each SRAM's own clock buffer (or its clock pin, where it shares a leaf) is
# moved up the tree, one clock buffer at a time and only onto a net with room
# under the fanout limit of 8, until the SRAM's clock arrives the target
# before every register at its pins. The move stops at a clock gate or port.
proc advance_macro_clocks {target} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getName]
        set registers [macro_registers $macro]
        set clock_pin [$inst findITerm A_CLK]
        set mover $clock_pin
        set leaf [$clock_pin getNet]
        if {[clock_loads $leaf] == 1} {
            set mover [[[$leaf getFirstOutput] getInst] findITerm A]
        }
        set advance [lindex [macro_arrivals $macro $registers] 4]
        set net [$mover getNet]
        while {$advance < $target} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                puts "clock advance: $macro stops at [$net getName], [format %.3f $advance] ns"
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
            if {[clock_loads $net] >= 8} continue
            $mover disconnect
            $mover connect $net
            estimate_parasitics -placement
            set advance [lindex [macro_arrivals $macro $registers] 4]
        }
        puts [format "clock advance: %s on %s, %.3f ns before %d registers" $macro [[$mover getNet] getName] \
            $advance [llength $registers]]
    }
}
