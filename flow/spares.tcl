# spare cells
# sourced by the scan stage after stitching, so that no spare flop joins a
# chain; spares are fixed where they are put, and the detailed placer moves
# the logic around them
set spare_masters {
    inv   sg13g2_inv_1
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    xnor2 sg13g2_xnor2_1
    mux2  sg13g2_mux2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    buf4  sg13g2_buf_4
    delay sg13g2_dlygate4sd3_1
    flop  sg13g2_sdfrbpq_1
    diode sg13g2_antennanp
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# rows, by their lower edge
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

# room boxes
set room_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == $skew_room_density} {
        set box [$blockage getBBox]
        lappend room_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set taken {}
proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

# first legal span of a width in row y, from x on, or -1
proc row_span {y x width} {
    global rows
    if {![dict exists $rows $y]} { return -1 }
    foreach segment [dict get $rows $y] {
        lassign $segment x0 x1
        set start [expr {max($x, $x0)}]
        if {$start + $width <= $x1} { return $start }
    }
    return -1
}

# ties
set tie_count 0
set spare_tie_nets {}
proc spare_tie {prefix value} {
    global block db tie_nets tie_count spare_sequence
    if {[dict exists $tie_nets $value]} {
        lassign [dict get $tie_nets $value] net pins
        if {$pins < $::spare_tie_pins} {
            dict set tie_nets $value [list $net [expr {$pins + 1}]]
            return $net
        }
    }
    set name "${prefix}tie${value}_[incr tie_count]"
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tie$value] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm [expr {$value eq "hi" ? "L_HI" : "L_LO"}]] connect $net
    lappend ::spare_tie_nets $net
    $tie setDoNotTouch 1
    lappend spare_sequence $tie
    dict set tie_nets $value [list $net 1]
    return $net
}

# cells of one set, inputs tied
proc spare_set {prefix counts} {
    global block db spare_masters spare_tie_high tie_nets spare_sequence
    set tie_nets [dict create]
    set spare_sequence {}
    foreach {kind count} $counts {
        for {set index 0} {$index < $count} {incr index} {
            set master [$db findMaster [dict get $spare_masters $kind]]
            set inst [odb::dbInst_create $block $master "${prefix}${kind}_$index"]
            lappend spare_sequence $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set value lo
                foreach {tie_kind pattern} $spare_tie_high {
                    if {$kind eq $tie_kind && [string match $pattern [$mterm getName]]} { set value hi }
                }
                [$inst findITerm [$mterm getName]] connect [spare_tie $prefix $value]
            }
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        }
    }
    return $spare_sequence
}

# cells side by side in the given rows from x on, within a width
proc pack {cells x row_list width} {
    global rows
    set cursor $x
    set row_index 0
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        while {1} {
            if {$row_index >= [llength $row_list]} { error "no room for [$inst getName] at $x" }
            set row_y [lindex $row_list $row_index]
            set start [row_span $row_y $cursor $cell_width]
            if {$start >= 0 && $start + $cell_width <= $x + $width} break
            set cursor $x
            incr row_index
        }
        foreach segment [dict get $rows $row_y] {
            if {[lindex $segment 0] <= $start && $start < [lindex $segment 1]} { set row_orient [lindex $segment 2] }
        }
        $inst setOrient $row_orient
        $inst setLocation $start $row_y
        $inst setPlacementStatus FIRM
        set cursor [expr {$start + $cell_width}]
    }
}

# group places on the lattice
# each lattice point takes the nearest free place for two rows of the group's
# width, clear of the core edges, the rooms and other groups
set pitch [expr {round($spare_lattice * $dbu)}]
set group_width [expr {round($spare_group_width * $dbu)}]
set clearance [expr {round($spare_edge_clearance * $dbu)}]
set row_ys [lsort -integer [dict keys $rows]]
set anchors {}
set group_places [dict create]

# the room sets: each is packed as one block of rows, spare_room_block_width
# wide, at the free place nearest to the middle of the registers that the
# late change rewires and reads, as global placement left them
set room_cells 0
foreach {name patterns} $spare_room_anchors {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
        }
    }
    if {[llength $xs] == 0} { error "room set $name: no register matches $patterns" }
    set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
    set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]

    set cells [spare_set "${spare_prefix}room_${name}_" $spare_room_set]
    set width [expr {round($spare_room_block_width * $dbu)}]
    set width [expr {$width - $width % $site_width}]
    set area 0
    foreach inst $cells { incr area [[$inst getMaster] getWidth] }
    set needed [expr {$area / $width + 2}]

    # nearest place whose rows hold the block whole, clear of the rooms'
    # density limits and the core edges
    set best ""
    set step [expr {round(5.0 * $dbu)}]
    foreach y $row_ys {
        set top [expr {$y + $needed * $row_height}]
        if {abs($y + $needed * $row_height / 2 - $cy) > 300 * $dbu} continue
        if {$y < [$core yMin] + $clearance || $top > [$core yMax] - $clearance} continue
        for {set dx [expr {-300 * $dbu}]} {$dx <= 300 * $dbu} {incr dx $step} {
            set x [expr {$cx - $width / 2 + $dx}]
            set x [expr {$x - ($x - [$core xMin]) % $site_width}]
            set gap [expr {abs($x + $width / 2 - $cx) + abs($y + $needed * $row_height / 2 - $cy)}]
            if {$best ne "" && $gap >= [lindex $best 0]} continue
            if {$x < [$core xMin] + $clearance || $x + $width > [$core xMax] - $clearance} continue
            if {[overlaps $x $y [expr {$x + $width}] $top [concat $room_boxes $taken]]} continue
            set whole 1
            for {set row 0} {$row < $needed} {incr row} {
                if {[row_span [expr {$y + $row * $row_height}] $x $width] != $x} { set whole 0; break }
            }
            if {$whole} { set best [list $gap $x $y] }
        }
    }
    if {$best eq ""} { error "room set $name: no free block of $needed rows near ($cx, $cy)" }
    lassign $best gap x y
    set block_rows {}
    for {set row 0} {$row < $needed} {incr row} { lappend block_rows [expr {$y + $row * $row_height}] }
    pack $cells $x $block_rows $width
    lappend taken [list [expr {$x - $site_width * 4}] $y [expr {$x + $width + $site_width * 4}] \
        [expr {$y + $needed * $row_height}]]
    incr room_cells [llength $cells]
    puts [format "room set %s: %d cells in %d rows at (%.2f, %.2f), %.1f um from the middle of %d registers" \
        $name [llength $cells] $needed [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double($gap) / $dbu}] [llength $xs]]
}
puts "spare room set: $room_cells cells"


# a group at the nearest free place to a point, 1 if placed
proc place_group {px py keep_apart} {
    global row_ys rows pitch group_width clearance core site_width spare_group_rows row_height
    global room_boxes taken anchors group_places
    set best ""
    # places tried in each row: centred on the point, and flush beside each
    # room or group within reach of it, so that a place beside a room is
    # found where the one centred on the point falls inside it
    set starts [list [expr {$px - $group_width / 2}]]
    foreach other [concat $room_boxes $taken] {
        lassign $other bx0 by0 bx1 by1
        if {$bx1 < $px - $pitch || $bx0 > $px + $pitch || $by1 < $py - 2 * $pitch || $by0 > $py + 2 * $pitch} continue
        lappend starts [expr {$bx1 + $site_width}] [expr {$bx0 - $group_width}]
    }
    foreach y $row_ys {
        set upper [expr {$y + ($spare_group_rows - 1) * $row_height}]
        if {abs($y - $py) > $pitch || ![dict exists $rows $upper]} continue
        if {$y < [$core yMin] + $clearance || $upper + $row_height > [$core yMax] - $clearance} continue
        foreach segment [dict get $rows $y] {
            lassign $segment x0 x1
            foreach start $starts {
                set x [expr {min(max($start, $x0, [$core xMin] + $clearance),
                                 $x1 - $group_width, [$core xMax] - $clearance - $group_width)}]
                set x [expr {$x - ($x - [$core xMin]) % $site_width}]
                set whole 1
                for {set row 1} {$row < $spare_group_rows} {incr row} {
                    if {[row_span [expr {$y + $row * $row_height}] $x $group_width] != $x} { set whole 0 }
                }
                if {$x < $x0 || !$whole} continue
                set box [list $x $y [expr {$x + $group_width}] [expr {$upper + $row_height}]]
                if {[overlaps {*}$box [concat $room_boxes $taken]]} continue
                set gap [expr {abs($x + $group_width / 2 - $px) + abs($y + $spare_group_rows * $row_height / 2 - $py)}]
                if {$gap <= $pitch && ($best eq "" || $gap < [lindex $best 0])} {
                    set best [list $gap $x $y]
                }
            }
        }
    }
    if {$best eq ""} { return 0 }
    lassign $best gap x y
    set centre [list [expr {$x + $group_width / 2}] [expr {$y + $spare_group_rows * $row_height / 2}]]
    if {$keep_apart} {
        foreach other $anchors {
            if {abs([lindex $other 0] - [lindex $centre 0]) + abs([lindex $other 1] - [lindex $centre 1]) < 0.6 * $pitch} {
                return 0
            }
        }
    }
    lappend anchors $centre
    lappend taken [list [expr {$x - $site_width * 4}] $y [expr {$x + $group_width + $site_width * 4}] \
        [expr {$y + $spare_group_rows * $row_height}]]
    dict set group_places [llength $anchors] [list $x $y]
    return 1
}

for {set b 0} {[$core yMin] + $b * $pitch <= [$core yMax]} {incr b} {
    for {set a [expr {$b % 2}]} {[$core xMin] + $a * $pitch <= [$core xMax]} {incr a 2} {
        place_group [expr {[$core xMin] + $a * $pitch}] [expr {[$core yMin] + $b * $pitch}] 1
    }
}
set lattice_groups [llength $anchors]

# rows that macros leave out of the lattice's reach get a group of their own
set reach [expr {round($spare_reach * $dbu)}]
foreach y $row_ys {
    foreach segment [dict get $rows $y] {
        lassign $segment x0 x1
        for {set x $x0} {$x <= $x1} {incr x [expr {round(5.0 * $dbu)}]} {
            set near [expr {2 * $reach}]
            foreach other $anchors {
                set near [expr {min($near, abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y))}]
            }
            if {$near > $reach} { place_group $x $y 0 }
        }
    }
}
puts "spare groups: $lattice_groups on the lattice, [expr {[llength $anchors] - $lattice_groups}] for the rows out of reach"

# the groups
set spare_cells 0
dict for {index place} $group_places {
    set cells [spare_set [format "${spare_prefix}g%03d_" $index] $spare_group]
    # widest cells first, each into the emptiest row of the group
    set widths {}
    foreach inst $cells { lappend widths [list $inst [[$inst getMaster] getWidth]] }
    set row_cells [lrepeat $spare_group_rows {}]
    set row_widths [lrepeat $spare_group_rows 0]
    foreach item [lsort -integer -decreasing -index 1 $widths] {
        lassign $item inst width
        set emptiest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
        lset row_cells $emptiest [concat [lindex $row_cells $emptiest] [list $inst]]
        lset row_widths $emptiest [expr {[lindex $row_widths $emptiest] + $width}]
    }
    lassign $place x y
    for {set row 0} {$row < $spare_group_rows} {incr row} {
        pack [lindex $row_cells $row] $x [list [expr {$y + $row * $row_height}]] $group_width
    }
    incr spare_cells [llength $cells]
}
puts "spare groups: [dict size $group_places], [expr {$spare_cells}] cells"

# kept out of repair: the tie nets and every spare but the flops, which the
# tree builder must be free to pass over
foreach net $spare_tie_nets { $net setDoNotTouch 1 }
global_connect
