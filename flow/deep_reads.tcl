# Read registers of the deep macros. Each read data pin of a unit in
# deep_read_units must drive exactly one scan flop's D pin. That register is
# put on the free site nearest its pin, first within deep_read_rows rows of
# the halo and further only where a neighbour's halo leaves no row there, and
# made FIRM, so that every later placement works round it. The net is marked
# dont_touch, which keeps repair from buffering the read wire. The register
# itself is left free, because the scan stitching, the tree builder and hold
# repair must connect to its other pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# row pieces left by the halos: y, height, x0, x1, orientation, site width
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_pieces [list [$box yMin] [$box getDY] [$box xMin] [$box xMax] [$row getOrient] \
        [[$row getSite] getWidth]]
}

proc deep_read_macro {unit} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$unit.*" [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "deep reads: $unit has [llength $found] macros"
    }
    return [lindex $found 0]
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# occupied x spans of each row, by its y; a fixed cell may not stand under a
# placement blockage either, the head-skew rooms included
set taken [dict create]
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps_taken {y height x0 x1} {
    foreach box $::blocked {
        lassign $box low bottom high top
        if {$x0 < $high && $x1 > $low && $y < $top && $y + $height > $bottom} { return 1 }
    }
    if {![dict exists $::taken $y]} { return 0 }
    foreach span [dict get $::taken $y] {
        lassign $span low high
        if {$x0 < $high && $x1 > $low} { return 1 }
    }
    return 0
}

set first_reach [expr {round(($macro_halo + ($deep_read_rows + 1) * 3.78) * $dbu)}]
set placed 0
set worst 0
set farthest none
foreach unit $deep_read_units {
    set macro [deep_read_macro $unit]
    set bits {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {A_DOUT*} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "deep reads: $unit $pin is not connected"
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load getInst] ne $macro && [$load isInputSignal]} { lappend loads $load }
        }
        set load [lindex $loads 0]
        if {[llength $loads] != 1 || [[[$load getInst] getMaster] getName] ni $scan_masters
            || [[$load getMTerm] getName] ne "D"} {
            error "deep reads: $unit $pin drives [llength $loads] pins, not one register's D"
        }
        lappend bits [list $net [$load getInst] {*}[box_centre [$iterm getBBox]]]
    }

    # nearest free sites first, bit by bit along the pin edge
    foreach bit [lsort -integer -index 2 [lsort -integer -index 3 $bits]] {
        lassign $bit net register pin_x pin_y
        set master [$register getMaster]
        set width [$master getWidth]
        set best {}
        set reach $first_reach
        while {[llength $best] == 0 && $reach <= 8 * $first_reach} {
            foreach piece $row_pieces {
                lassign $piece y height x0 x1 orient site
                set centre_y [expr {$y + $height / 2}]
                if {abs($centre_y - $pin_y) > $reach} continue
                set low [expr {max($x0, $pin_x - $reach - $width / 2)}]
                set low [expr {$x0 + (($low - $x0 + $site - 1) / $site) * $site}]
                set high [expr {min($x1 - $width, $pin_x + $reach - $width / 2)}]
                for {set x $low} {$x <= $high} {incr x $site} {
                    set cost [expr {abs($x + $width / 2 - $pin_x) + abs($centre_y - $pin_y)}]
                    if {[llength $best] > 0 && $cost >= [lindex $best 0]} continue
                    if {[overlaps_taken $y $height $x [expr {$x + $width}]]} continue
                    set best [list $cost $x $y $orient]
                }
            }
            set reach [expr {2 * $reach}]
        }
        if {[llength $best] == 0} {
            error "deep reads: no free site within reach of $unit's pin for [$register getName]"
        }
        lassign $best cost x y orient
        dict lappend taken $y [list $x [expr {$x + $width}]]
        $register setOrient $orient
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        $net setDoNotTouch 1
        if {$cost > $worst} {
            set worst $cost
            set farthest [$register getName]
        }
        incr placed
    }
}
puts [format "deep reads: %d read registers at their pins, the farthest %s %.2f um" $placed $farthest \
    [expr {double($worst) / $dbu}]]

