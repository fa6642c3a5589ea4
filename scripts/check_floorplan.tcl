# usage: openroad -exit -no_init scripts/check_floorplan.tcl (env: DEF, STAGE = placed | routed, SETTINGS,
# PLATFORM_DIR, SRAM_DIR, SRAM_MACROS)
# holds a layout to the floorplan and scan targets of the specification

set def_file $::env(DEF)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  set view $platform/lef/$macro.lef
  if {![file exists $view]} {
    set view $::env(SRAM_DIR)/lef/$macro.lef
  }
  read_lef $view
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
set checks 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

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

# outline
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_w / $die_h}]
verdict [expr {$die_w >= 1880.0}] die_width [format "%.2f um, at least 1880 um for the macro rows" $die_w]
verdict [expr {$aspect >= 1.4 && $aspect <= 1.6}] aspect [format "%.3f, about 1.5" $aspect]

# macros by instance name
set macro_box [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set wrapper [lindex [split $name "/."] 0]
  set box [$inst getBBox]
  dict set macro_box $wrapper [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}
set expected_orient {u_map_even R90 u_map_odd R90 u_state R0 u_rro R0 u_pat0 MX u_pat1 MX u_gain R270}
foreach {wrapper orient} $expected_orient {
  if {![dict exists $macro_box $wrapper]} {
    verdict 0 macro_$wrapper "not found"
    continue
  }
  verdict [expr {[lindex [dict get $macro_box $wrapper] 4] eq $orient}] orient_$wrapper \
    "[lindex [dict get $macro_box $wrapper] 4], expected $orient"
}
if {$failures > 0} {
  puts "check_floorplan: $failures of $checks checks failed"
  exit 1
}

lassign [dict get $macro_box u_map_even] me_x0 me_y0 me_x1 me_y1
lassign [dict get $macro_box u_map_odd] mo_x0 mo_y0 mo_x1 mo_y1
lassign [dict get $macro_box u_state] st_x0 st_y0 st_x1 st_y1
lassign [dict get $macro_box u_rro] ro_x0 ro_y0 ro_x1 ro_y1
lassign [dict get $macro_box u_pat0] p0_x0 p0_y0 p0_x1 p0_y1
lassign [dict get $macro_box u_pat1] p1_x0 p1_y0 p1_x1 p1_y1
lassign [dict get $macro_box u_gain] gn_x0 gn_y0 gn_x1 gn_y1

# places
set edge 25.0
verdict [expr {$me_x0 - $die_x0 <= $edge && $die_y1 - $me_y1 <= $edge}] place_u_map_even "west edge, north corner"
verdict [expr {$mo_x0 - $die_x0 <= $edge && $mo_y0 - $die_y0 <= $edge}] place_u_map_odd "west edge, south corner"
verdict [expr {abs($st_x0 - $die_x0 - 250.0) <= 1.0 && $die_y1 - $st_y1 <= $edge}] place_u_state \
  [format "north row, x = %.2f um" [expr {$st_x0 - $die_x0}]]
verdict [expr {$ro_x0 > $st_x1 && $die_y1 - $ro_y1 <= $edge}] place_u_rro "north row, east of u_state"
verdict [expr {abs($p0_x0 - $die_x0 - 250.0) <= 1.0 && abs($p0_y0 - $die_y0 - 40.0) <= 1.0}] place_u_pat0 \
  [format "south row at (%.2f, %.2f) um" [expr {$p0_x0 - $die_x0}] [expr {$p0_y0 - $die_y0}]]
verdict [expr {$p1_x0 > $p0_x1 && abs($p1_y0 - $p0_y0) <= 1.0}] place_u_pat1 "south row, east of u_pat0"
set gain_mid [expr {($gn_y0 + $gn_y1) / 2.0}]
set die_mid [expr {($die_y0 + $die_y1) / 2.0}]
verdict [expr {$die_x1 - $gn_x1 <= $edge && abs($gain_mid - $die_mid) <= 10.0}] place_u_gain \
  [format "east edge, centre %.2f um from the die centre" [expr {$gain_mid - $die_mid}]]

# spacing between neighbours
foreach {a b} {u_state u_rro u_pat0 u_pat1} {
  set gap [expr {[lindex [dict get $macro_box $b] 0] - [lindex [dict get $macro_box $a] 2]}]
  verdict [expr {$gap >= 40.0 - 0.01}] spacing_${a}_$b [format "%.2f um, at least 40" $gap]
}

# keep-outs: no standard cell within 20 um of a macro
set halo 20.0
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
  dict for {wrapper mbox} $macro_box {
    lassign $mbox mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo + 0.01 && $x0 < $mx1 + $halo - 0.01 && $y1 > $my0 - $halo + 0.01 && $y0 < $my1 + $halo - 0.01} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within $halo um of $wrapper"
      }
    }
  }
}
verdict [expr {$intruders == 0}] keepout "$intruders standard cells inside the 20 um halos"

# pin sides
set pin_fail 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    puts "  $name has no pin shape"
    incr pin_fail
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  incr pin_count
  set ok 0
  if {[regexp {^(smp_|act_|cmd_)} $name]} {
    set ok [expr {$x - $die_x0 < 1.0 && $y > $mo_y1 && $y < $me_y0}]
  } elseif {[regexp {^wr_} $name]} {
    set ok [expr {$die_x1 - $x < 1.0 && $y < $gn_y0}]
  } elseif {[regexp {^(pes_|sts_)} $name]} {
    set ok [expr {$die_x1 - $x < 1.0 && $y > $gn_y1}]
  } elseif {$name eq "clk_core"} {
    set ok [expr {$y - $die_y0 < 1.0 && $x > $p0_x1 && $x < $p1_x0}]
  } elseif {[regexp {^(scan_|test_mode|rst_core_n|bist_)} $name]} {
    set ok [expr {$y - $die_y0 < 1.0 && $x > $p0_x0 && $x < $p1_x1}]
  }
  if {!$ok} {
    incr pin_fail
    if {$pin_fail <= 5} {
      puts [format "  %s at (%.2f, %.2f) um is off its edge" $name $x $y]
    }
  }
}
verdict [expr {$pin_fail == 0 && $pin_count > 0}] pin_sides "$pin_fail of $pin_count signal pins off their edge"

# utilisation over the core, cells and macros
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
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
puts [format "  cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
if {$stage eq "routed"} {
  verdict [expr {abs($utilisation - 52.0) <= 1.0}] utilisation [format "%.2f%%, target 52%% at the routed design" $utilisation]
} else {
  verdict [expr {$utilisation <= 52.0}] utilisation [format "%.2f%%, at most 52%% before the tree and repair" $utilisation]
}

# density reserve by the map address registers
set reserve 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 50} {
    incr reserve
  }
}
verdict [expr {$reserve > 0}] density_reserve "$reserve partial blockages at 50% or less"

# scan chains
set chain_lengths {}
set scan_flops 0
set chained [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" || [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_2"} {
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
for {set chain 0} {$chain < 8} {incr chain} {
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
    if {[lsearch -exact {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} $cell] >= 0} {
      incr length
      dict set chained [$inst getName] $chain
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $cell]} {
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
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
verdict [expr {$shortest > 0}] scan_chains "8 chains of lengths $chain_lengths"
verdict [expr {$longest - $shortest <= 1}] scan_balance "longest $longest, shortest $shortest"
verdict [expr {[dict size $chained] == $scan_flops && $scan_flops > 0}] scan_coverage \
  "[dict size $chained] of $scan_flops scan flops on a chain"

# routing layers in the flow settings
set signal_layers ""
set settings [open $settings_file]
foreach line [split [read $settings] "\n"] {
  regexp {^\s*set\s+signal_layers\s+(\S+)} $line -> signal_layers
}
close $settings
verdict [expr {$signal_layers eq "Metal1-Metal5"}] routing_layers "signal layers $signal_layers, Metal1-Metal5 required"

puts "check_floorplan: [expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
