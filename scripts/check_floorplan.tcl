# usage: openroad -exit -no_init scripts/check_floorplan.tcl (env: DEF, STAGE = placed | routed, TARGETS,
# SETTINGS, PLATFORM_DIR, SRAM_DIR, SRAM_MACROS)
# holds a layout to the floorplan and scan targets of its level, which the Tcl file TARGETS sets

set failures 0
set checks 0

proc verdict {ok name detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures checks
  puts "check_floorplan: [expr {$checks - $failures}] passed, $failures failed"
  exit [expr {$failures > 0 ? 1 : 0}]
}

# a range is {low high}, inclusive, where - leaves that end open
proc within {value range} {
  lassign $range low high
  if {$value eq ""} {
    return 0
  }
  return [expr {($low eq "-" || $value >= $low) && ($high eq "-" || $value <= $high)}]
}

proc range_text {range} {
  lassign [lmap end $range {regsub {\.0+$} $end ""}] low high
  if {$low eq $high} {
    return $low
  } elseif {$low eq "-"} {
    return "at most $high"
  } elseif {$high eq "-"} {
    return "at least $low"
  }
  return "$low to $high"
}

# inputs
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
if {$stage ni {placed routed}} {
  verdict 0 inputs "STAGE is $stage, expected placed or routed"
}
foreach variable {DEF TARGETS PLATFORM_DIR SRAM_DIR SRAM_MACROS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    verdict 0 inputs "$variable is not set"
  }
}
if {$failures > 0} {
  finish
}

set platform $::env(PLATFORM_DIR)
set views [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro $::env(SRAM_MACROS) {
  set view $platform/lef/$macro.lef
  if {![file exists $view]} {
    set view $::env(SRAM_DIR)/lef/$macro.lef
  }
  lappend views $view
}
foreach file [list {*}$views $::env(DEF) $::env(TARGETS)] {
  if {![file exists $file]} {
    verdict 0 inputs "$file not found"
  }
}
if {$failures > 0} {
  finish
}

# level targets
if {[catch {namespace eval targets [list source $::env(TARGETS)]} message]} {
  verdict 0 targets "$::env(TARGETS): $message"
  finish
}
foreach name {outline macro_orient macro_edge_reach macro_places macro_spacing macro_neighbours macro_halo
              pin_groups pin_strip_depth utilisation utilisation_tolerance reserve_density
              scan_chains scan_balance scan_masters scan_path_cells signal_layers} {
  if {![info exists targets::$name]} {
    verdict 0 targets "$name is not set in $::env(TARGETS)"
  }
}
if {$failures > 0} {
  finish
}
puts "  targets $::env(TARGETS), layout $::env(DEF), stage $stage"

foreach view $views {
  read_lef $view
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# macros by instance name
set macro_box [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set unit [lindex [split [$inst getName] "/."] 0]
  set box [$inst getBBox]
  dict set macro_box $unit [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}

# a macro's side as a coordinate, or "" for a unit without a macro
proc macro_side {unit side} {
  global macro_box
  if {![dict exists $macro_box $unit]} {
    return ""
  }
  lassign [dict get $macro_box $unit] x0 y0 x1 y1
  set sides [dict create west $x0 south $y0 east $x1 north $y1]
  return [expr {[dict exists $sides $side] ? [dict get $sides $side] : ""}]
}

proc edge_gap {unit side} {
  global die_x0 die_y0 die_x1 die_y1
  set value [macro_side $unit $side]
  if {$value eq ""} {
    return ""
  }
  return [dict get [dict create west [expr {$value - $die_x0}] south [expr {$value - $die_y0}] \
    east [expr {$die_x1 - $value}] north [expr {$die_y1 - $value}]] $side]
}

# outline
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
foreach {item range} $targets::outline {
  switch -- $item {
    die_width {
      verdict [within $die_width $range] die_width [format "%.2f um, %s" $die_width [range_text $range]]
    }
    die_area {
      set area [expr {$die_width * $die_height}]
      verdict [within $area $range] die_area \
        [format "%.0f um2 (%.2f x %.2f um), %s" $area $die_width $die_height [range_text $range]]
    }
    aspect {
      set aspect [expr {$die_width / $die_height}]
      verdict [within $aspect $range] aspect [format "%.3f, %s" $aspect [range_text $range]]
    }
    core_rows {
      set rows [$block getRows]
      set lines [lsort -unique -real [lmap row $rows {um [[$row getBBox] yMin]}]]
      set row_height [expr {[llength $rows] > 0 ? [um [[[lindex $rows 0] getSite] getHeight]] : 0.0}]
      set whole [expr {[llength $lines] > 0 && abs([lindex $lines 0] - $core_y0) < 0.01
                       && abs([llength $lines] * $row_height - ($core_y1 - $core_y0)) < 0.01}]
      set outside {}
      dict for {unit box} $macro_box {
        lassign $box x0 y0 x1 y1
        if {$x0 < $core_x0 - 0.01 || $y0 < $core_y0 - 0.01 || $x1 > $core_x1 + 0.01 || $y1 > $core_y1 + 0.01} {
          lappend outside $unit
        }
      }
      verdict [expr {$whole && [within [llength $lines] $range] && [llength $outside] == 0}] core_rows \
        [format "%d rows of %.2f um over a core %.2f um tall (%s rows), macros outside it: %s" \
          [llength $lines] $row_height [expr {$core_y1 - $core_y0}] [range_text $range] \
          [expr {[llength $outside] > 0 ? $outside : "none"}]]
    }
    default {
      verdict 0 $item "no such outline item in the check"
    }
  }
}

# orientations
set missing 0
dict for {unit orient} $targets::macro_orient {
  if {![dict exists $macro_box $unit]} {
    verdict 0 macro_$unit "not found"
    incr missing
    continue
  }
  set placed [lindex [dict get $macro_box $unit] 4]
  verdict [expr {$placed eq $orient}] orient_$unit "$placed, expected $orient"
}
dict for {unit box} $macro_box {
  if {![dict exists $targets::macro_orient $unit]} {
    verdict 0 orient_$unit "[lindex $box 4], no target for this macro"
  }
}
if {$missing > 0} {
  finish
}

# places
# each term measures one distance of the macro's outline and holds it to a range
set die_middle [expr {($die_y0 + $die_y1) / 2.0}]
dict for {unit terms} $targets::macro_places {
  if {![dict exists $macro_box $unit]} {
    verdict 0 place_$unit "no such macro"
    continue
  }
  lassign [dict get $macro_box $unit] x0 y0 x1 y1
  set ok 1
  set phrases {}
  foreach term $terms {
    lassign $term kind
    set value ""
    switch -- $kind {
      edge {
        lassign $term - side
        set range [list 0 $targets::macro_edge_reach]
        set value [edge_gap $unit $side]
        set text "%.2f um from the $side edge"
      }
      from {
        lassign $term - side low high
        set range [list $low $high]
        set value [edge_gap $unit $side]
        set text "%.2f um from the $side edge"
      }
      east_of - west_of - under - level_with {
        lassign $term - other low high
        set range [list $low $high]
        set text "%.2f um [string map {_ " "} $kind] $other"
        if {[dict exists $macro_box $other]} {
          lassign [dict get $macro_box $other] ox0 oy0 ox1 oy1
          set value [dict get [dict create east_of [expr {$x0 - $ox1}] west_of [expr {$ox0 - $x1}] \
            under [expr {$oy0 - $y1}] level_with [expr {$y0 - $oy0}]] $kind]
        }
      }
      centre_y {
        lassign $term - low high
        set range [list $low $high]
        set value [expr {($y0 + $y1) / 2.0 - $die_middle}]
        set text "centre %.2f um north of the die centre"
      }
    }
    if {$value eq ""} {
      set ok 0
      lappend phrases "{$term} cannot be measured"
      continue
    }
    if {![within $value $range]} {
      set ok 0
    }
    lappend phrases "[format $text $value] ([range_text $range])"
  }
  verdict $ok place_$unit [join $phrases ", "]
}

# spacing between neighbours
foreach pair $targets::macro_neighbours {
  lassign $pair a b
  if {![dict exists $macro_box $a] || ![dict exists $macro_box $b]} {
    verdict 0 spacing_${a}_$b "no such macro"
    continue
  }
  lassign [dict get $macro_box $a] ax0 ay0 ax1 ay1
  lassign [dict get $macro_box $b] bx0 by0 bx1 by1
  set gap [tcl::mathfunc::max [expr {$bx0 - $ax1}] [expr {$ax0 - $bx1}] [expr {$by0 - $ay1}] [expr {$ay0 - $by1}]]
  verdict [expr {$gap >= $targets::macro_spacing - 0.01}] spacing_${a}_$b \
    [format "%.2f um, at least %g" $gap $targets::macro_spacing]
}

# keep-outs: no standard cell inside a macro halo
set halo $targets::macro_halo
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  dict for {unit mbox} $macro_box {
    lassign $mbox mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo + 0.01 && $x0 < $mx1 + $halo - 0.01 && $y1 > $my0 - $halo + 0.01 && $y0 < $my1 + $halo - 0.01} {
      incr intruders
      if {$intruders <= 5} {
        puts [format "  %s lies within %g um of %s" [$inst getName] $halo $unit]
      }
    }
  }
}
verdict [expr {$intruders == 0}] keepout [format "%d standard cells inside the %g um halos" $intruders $halo]

# pin spans, as coordinates along their edge
set spans {}
set bad_span 0
foreach {patterns edge low high} $targets::pin_groups {
  set ends {}
  foreach end [list $low $high] {
    if {$end eq "-" || [string is double -strict $end]} {
      lappend ends $end
      continue
    }
    lassign $end unit side offset
    set value [macro_side $unit $side]
    if {$value eq ""} {
      puts "  span end {$end} of $patterns names no macro side"
      set bad_span 1
      set value 0
    }
    lappend ends [expr {$value + ($offset eq "" ? 0.0 : $offset)}]
  }
  lappend spans $patterns $edge $ends
}

# pin sides and openings
# a pin is beside or under a macro where the macro, grown by its halo towards
# the edge, comes within the strip depth of that edge along the pin's extent;
# the halo is not added along the edge, because a pin beside a halo corner
# still escapes straight in (the halo keeps out cells, not wires)
set depth $targets::pin_strip_depth
set pin_count 0
set side_fail 0
set opening_fail 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    puts "  $name has no pin shape"
    incr side_fail
    incr opening_fail
    continue
  }
  set box [lindex $boxes 0]
  set px0 [um [$box xMin]]
  set py0 [um [$box yMin]]
  set px1 [um [$box xMax]]
  set py1 [um [$box yMax]]
  set x [expr {($px0 + $px1) / 2.0}]
  set y [expr {($py0 + $py1) / 2.0}]
  set edge ""
  if {$x - $die_x0 < 1.0} {
    set edge west
  } elseif {$die_x1 - $x < 1.0} {
    set edge east
  } elseif {$y - $die_y0 < 1.0} {
    set edge south
  } elseif {$die_y1 - $y < 1.0} {
    set edge north
  }
  set along [expr {$edge in {west east} ? $y : $x}]

  set matched 0
  set ok 1
  foreach {patterns group_edge ends} $spans {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    incr matched
    if {$edge ne $group_edge || ![within $along $ends]} {
      set ok 0
    }
  }
  if {!$ok || $matched == 0} {
    incr side_fail
    if {$side_fail <= 5} {
      puts [format "  %s at (%.2f, %.2f) um is off its edge or span" $name $x $y]
    }
  }

  if {$edge eq ""} {
    incr opening_fail
    puts [format "  %s at (%.2f, %.2f) um lies on no die edge" $name $x $y]
    continue
  }
  set beside {}
  dict for {unit mbox} $macro_box {
    lassign $mbox mx0 my0 mx1 my1
    switch -- $edge {
      west {set reach [expr {$mx0 - $halo - $die_x0}]; set overlap [expr {$py1 > $my0 && $py0 < $my1}]}
      east {set reach [expr {$die_x1 - $mx1 - $halo}]; set overlap [expr {$py1 > $my0 && $py0 < $my1}]}
      south {set reach [expr {$my0 - $halo - $die_y0}]; set overlap [expr {$px1 > $mx0 && $px0 < $mx1}]}
      north {set reach [expr {$die_y1 - $my1 - $halo}]; set overlap [expr {$px1 > $mx0 && $px0 < $mx1}]}
    }
    if {$overlap && $reach < $depth} {
      lappend beside $unit
    }
  }
  if {[llength $beside] > 0} {
    incr opening_fail
    if {$opening_fail <= 5} {
      puts [format "  %s at (%.2f, %.2f) um lies beside or under %s" $name $x $y [join $beside ", "]]
    }
  }
}
verdict [expr {$side_fail == 0 && !$bad_span && $pin_count > 0}] pin_sides \
  "$side_fail of $pin_count signal pins off their edge or span[expr {$bad_span ? {, and a span end names no macro} : {}}]"
verdict [expr {$opening_fail == 0 && $pin_count > 0}] pin_openings \
  [format "%d of %d signal pins beside or under a macro (%g um strip, %g um halo)" $opening_fail $pin_count $depth $halo]

# pin places against a reference floorplan (PIN_REFERENCE, or pin_reference
# in the targets)
# both DEFs are read as text, so that boxes compare in DEF units whatever the
# technology's database units. Supply pins come with the grid stage and stand
# in no floorplan DEF, so only signal pins are compared.
proc transform {orient x y} {
  switch -- $orient {
    N {return [list $x $y]}
    W {return [list [expr {-$y}] $x]}
    S {return [list [expr {-$x}] [expr {-$y}]]}
    E {return [list $y [expr {-$x}]]}
    FN {return [list [expr {-$x}] $y]}
    FW {return [list [expr {-$y}] [expr {-$x}]]}
    FS {return [list $x [expr {-$y}]]}
    FE {return [list $y $x]}
  }
  error "unknown orientation $orient"
}

proc placed_shapes {shapes place} {
  if {[llength $place] == 0} {
    return [lmap shape $shapes {list {*}$shape unplaced}]
  }
  lassign $place px py orient
  set placed {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    lassign [transform $orient $x0 $y0] ax ay
    lassign [transform $orient $x1 $y1] bx by
    lappend placed [list $layer [expr {min($ax, $bx) + $px}] [expr {min($ay, $by) + $py}] \
      [expr {max($ax, $bx) + $px}] [expr {max($ay, $by) + $py}]]
  }
  return $placed
}

# a dict of units and of each signal pin's sorted shapes {layer x0 y0 x1 y1}
proc def_pin_table {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]} {
    error "no UNITS DISTANCE MICRONS"
  }
  set begin [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$begin < 0 || $end < $begin} {
    error "no PINS section"
  }
  set section [string map {( " ( " ) " ) "} [string range $text $begin $end]]
  set statements [lassign [split $section ";"] header]
  if {![regexp {^\s*PINS\s+(\d+)\s*$} $header -> declared]} {
    error "PINS header unreadable"
  }
  set pins [dict create]
  set count 0
  foreach statement $statements {
    set words [regexp -all -inline {\S+} $statement]
    if {[llength $words] == 0} {
      continue
    }
    if {[lindex $words 0] ne "-" || [llength $words] < 2} {
      error "unreadable pin statement: [string range [join $words] 0 80]"
    }
    incr count
    set name [string map {\\ ""} [lindex $words 1]]
    set use SIGNAL
    set shapes {}
    set place {}
    set ports {}
    foreach group [lrange [split [join [lrange $words 2 end]] "+"] 1 end] {
      set fields [regexp -all -inline {\S+} $group]
      switch -- [lindex $fields 0] {
        USE {
          set use [lindex $fields 1]
        }
        PORT {
          if {[llength $shapes] > 0 || [llength $place] > 0} {
            lappend ports [list $shapes $place]
          }
          set shapes {}
          set place {}
        }
        LAYER {
          # MASK, SPACING or DESIGNRULEWIDTH may stand before the points
          set numbers [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $group]
          if {[llength $numbers] != 2} {
            error "$name: LAYER [lindex $fields 1] without a rectangle"
          }
          lappend shapes [list [lindex $fields 1] {*}[regexp -all -inline {\-?\d+} [join $numbers]]]
        }
        POLYGON - VIA {
          error "$name: [lindex $fields 0] shapes are not compared"
        }
        PLACED - FIXED - COVER {
          if {![regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $group -> x y orient]} {
            error "$name: [lindex $fields 0] without a point and orientation"
          }
          set place [list $x $y $orient]
        }
      }
    }
    lappend ports [list $shapes $place]
    if {$use in {POWER GROUND}} {
      continue
    }
    if {[dict exists $pins $name]} {
      error "$name stands twice"
    }
    set placed {}
    foreach port $ports {
      lappend placed {*}[placed_shapes {*}$port]
    }
    dict set pins $name [lsort $placed]
  }
  if {$count != $declared} {
    error "PINS $declared declared, $count found"
  }
  return [dict create units $units pins $pins]
}

proc shape_layers {shapes} {
  return [join [lsort -unique [lmap shape $shapes {lindex $shape 0}]] /]
}

proc shape_boxes {shapes} {
  return [join [lmap shape $shapes {lrange $shape 1 end}] "; "]
}

set pin_reference ""
if {[info exists targets::pin_reference]} {
  set pin_reference $targets::pin_reference
  set pin_asked "pin_reference in the targets"
} elseif {[info exists ::env(PIN_REFERENCE)]} {
  set pin_reference $::env(PIN_REFERENCE)
  set pin_asked PIN_REFERENCE
}
if {[info exists pin_asked]} {
  set reasons {}
  set differ 0
  set total 0
  if {$pin_reference eq ""} {
    lappend reasons "$pin_asked names no reference floorplan"
  } elseif {![file readable $pin_reference]} {
    lappend reasons "reference $pin_reference cannot be read"
  } elseif {[catch {def_pin_table $pin_reference} reference]} {
    lappend reasons "reference $pin_reference: $reference"
  } elseif {[catch {def_pin_table $::env(DEF)} layout]} {
    lappend reasons "layout $::env(DEF): $layout"
  } elseif {[dict get $layout units] != [dict get $reference units]} {
    lappend reasons "DEF units [dict get $layout units], reference [dict get $reference units]"
  } elseif {[dict size [dict get $layout pins]] != $pin_count} {
    lappend reasons "[dict size [dict get $layout pins]] signal pins read as text, $pin_count by the DEF reader"
  } else {
    set ours [dict get $layout pins]
    set theirs [dict get $reference pins]
    set names [lsort -dictionary -unique [concat [dict keys $ours] [dict keys $theirs]]]
    set total [llength $names]
    foreach name $names {
      set why ""
      if {![dict exists $theirs $name]} {
        set why "not in the reference"
      } elseif {![dict exists $ours $name]} {
        set why "not in the layout"
      } else {
        set mine [dict get $ours $name]
        set other [dict get $theirs $name]
        if {[shape_layers $mine] ne [shape_layers $other]} {
          set why "[shape_layers $mine], reference [shape_layers $other]"
        } elseif {$mine ne $other} {
          set why "box [shape_boxes $mine], reference [shape_boxes $other]"
        }
      }
      if {$why ne ""} {
        incr differ
        if {$differ <= 5} {
          lappend reasons "$name ($why)"
        }
      }
    }
  }
  if {$total == 0 && [llength $reasons] == 0} {
    lappend reasons "no signal pins to compare"
  }
  if {[llength $reasons] == 0} {
    verdict 1 pin_places "$total of $total signal pins on the layer and box of $pin_reference"
  } elseif {$differ > 0} {
    verdict 0 pin_places "$differ of $total signal pins differ from $pin_reference: [join $reasons {, }]"
  } else {
    verdict 0 pin_places [join $reasons ", "]
  }
} else {
  puts "skip pin_places: no reference floorplan (PIN_REFERENCE)"
}

# utilisation over the core, cells and macros
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $targets::utilisation
set tolerance $targets::utilisation_tolerance
puts [format "  cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
if {$stage eq "routed"} {
  verdict [expr {abs($utilisation - $target) <= $tolerance}] utilisation \
    [format "%.2f%%, target %g%% within %g at the routed design" $utilisation $target $tolerance]
} else {
  verdict [expr {$utilisation <= $target}] utilisation \
    [format "%.2f%%, at most %g%% before the tree and repair" $utilisation $target]
}

# density reserve for the late change
set reserve 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $targets::reserve_density} {
    incr reserve
  }
}
if {[info exists targets::reserve_spares]} {
  # a spare base keeps its spare room set in place of the density limit
  set reserve 0
  foreach inst [$block getInsts] {
    if {[string match $targets::reserve_spares [$inst getName]]} {
      incr reserve
    }
  }
  verdict [expr {$reserve > 0}] density_reserve "$reserve spare cells in the head-skew rooms"
} else {
  # a level may ask for more than one room (reserve_rooms)
  set rooms [expr {[info exists targets::reserve_rooms] ? $targets::reserve_rooms : 1}]
  verdict [expr {$reserve >= $rooms}] density_reserve "$reserve partial blockages at $targets::reserve_density% or less"
}

# scan chains
# spare flops, where a level has them, stand outside the chains
set scan_skip [expr {[info exists targets::scan_skip] ? $targets::scan_skip : {}}]
proc skipped {inst} {
  foreach pattern $::scan_skip {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $targets::scan_masters && ![skipped $inst]} {
    incr scan_flops
  }
}

# traced back from each scan output, since every net has a single driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chain_lengths {}
set chained [dict create]
for {set chain 0} {$chain < $targets::scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set reached_in 0
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {$net ne "NULL" && $net ne ""} {
    foreach bt [$net getBTerms] {
      if {[$bt getName] eq "scan_in\[$chain\]"} {
        set reached_in 1
      }
    }
    if {$reached_in} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set path_cell 0
    foreach pattern $targets::scan_path_cells {
      if {[string match $pattern $cell]} {
        set path_cell 1
      }
    }
    if {$cell in $targets::scan_masters} {
      incr length
      dict set chained [$inst getName] $chain
      set net [[$inst findITerm SCD] getNet]
    } elseif {$path_cell} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {!$reached_in} {
    puts "  chain $chain does not reach scan_in\[$chain\] after $length flops"
    set length -1
  }
  lappend chain_lengths $length
}
if {[llength $chain_lengths] == 0} {
  set chain_lengths -1
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
verdict [expr {$shortest > 0}] scan_chains "$targets::scan_chains chains of lengths $chain_lengths"
verdict [expr {$longest - $shortest <= $targets::scan_balance}] scan_balance "longest $longest, shortest $shortest"
verdict [expr {[dict size $chained] == $scan_flops && $scan_flops > 0}] scan_coverage \
  "[dict size $chained] of $scan_flops scan flops on a chain"

# routing layers in the flow settings
# a settings file that sources another level's is read with it, in order
proc settings_signal_layers {path} {
  set found ""
  set settings [open $path]
  foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file exists $sourced]} {
      set layers [settings_signal_layers $sourced]
      if {$layers ne ""} { set found $layers }
    }
    regexp {^\s*set\s+signal_layers\s+(\S+)} $line -> found
  }
  close $settings
  return $found
}
set signal_layers ""
if {[info exists ::env(SETTINGS)] && [file exists $::env(SETTINGS)]} {
  set signal_layers [settings_signal_layers $::env(SETTINGS)]
  verdict [expr {$signal_layers eq $targets::signal_layers}] routing_layers \
    "signal layers $signal_layers, $targets::signal_layers required"
} else {
  verdict 0 routing_layers "no flow settings file (SETTINGS)"
}

finish
