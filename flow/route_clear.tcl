# Violations on a routed database, found by the router's checker over the
# whole design: the nets at each marker, and the nets whose pins lie within a
# window of it, lose their wires and are routed again, up to a number of
# rounds. A route that is still not clean stops the stage. A clean design is
# left as it is, so the check alone changes nothing.

# markers of the router's checker over the whole design
proc route_markers {report} {
    drt::check_drc -output_file $report
    return [regexp -all {violation type} [read [open $report]]]
}
proc route_clear {out bottom top seed window rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $rounds} {incr round} {
        set report $out/route_clear_$round.rpt
        set left [route_markers $report]
        puts "route clear round $round: $left violations"
        if {$left == 0} { return }
        set text [read [open $report]]
        set nets [dict create]
        foreach {_ name} [regexp -all -inline {net:(\S+)} $text] {
            dict set nets $name 1
        }
        set boxes [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $text]
        foreach {_ x0 y0 x1 y1} $boxes {
            set x0 [expr {round(($x0 - $window * $round) * $dbu)}]
            set y0 [expr {round(($y0 - $window * $round) * $dbu)}]
            set x1 [expr {round(($x1 + $window * $round) * $dbu)}]
            set y1 [expr {round(($y1 + $window * $round) * $dbu)}]
            foreach inst [$block getInsts] {
                set box [$inst getBBox]
                if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                    set pin [$iterm getBBox]
                    if {[$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0 || [$pin yMin] > $y1} continue
                    dict set nets [$net getName] 1
                }
            }
        }
        set cleared {}
        global_route -start_incremental
        foreach name [dict keys $nets] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend cleared $name
        }
        global_route -end_incremental
        puts "route clear round $round: routing again [llength $cleared] nets: [lsort $cleared]"
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $seed
    }
    set left [route_markers $out/route_clear_last.rpt]
    if {$left > 0} {
        error "route clear: $left violations left after $rounds rounds, see $out/route_clear_last.rpt"
    }
}

# Cells named in the settings are moved off their neighbours: each is padded
# by a site on both sides and legalised with every other cell locked. The
# cell's signal nets, and those of its neighbours' pins within a micron of it,
# are routed again.
proc route_pad {cells bottom top seed} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    set status [dict create]
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "route pad: no cell $name" }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $dbu}]
        set x1 [expr {[$box xMax] + $dbu}]
        foreach other [$block getInsts] {
            set near [$other getBBox]
            if {[$near xMax] < $x0 || [$near xMin] > $x1} continue
            if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pin [$iterm getBBox]
                if {[$pin xMax] < $x0 || [$pin xMin] > $x1} continue
                dict set nets [$net getName] 1
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getName] in $cells || [$inst getPlacementStatus] ne "PLACED"} continue
        dict set status [$inst getName] 1
        $inst setPlacementStatus LOCKED
    }
    set_placement_padding -instances [get_cells $cells] -left 1 -right 1
    detailed_placement
    dict for {name _} $status { [$block findInst $name] setPlacementStatus PLACED }
    foreach name $cells {
        lassign [[$block findInst $name] getLocation] x y
        puts "route pad: $name moved to $x $y"
    }
    global_route -start_incremental
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    puts "route pad: routing again [dict size $nets] nets: [lsort [dict keys $nets]]"
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $seed
}
