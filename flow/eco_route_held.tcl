set out $::env(ROUTE_OUT)
file mkdir $out
source $::env(FLOW_SETTINGS)

# the session starts from the DEF, because these steps crash on a database
# read from .odb
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
source flow/libraries.tcl
foreach macro $::env(SRAM_MACROS) {
    read_lef [macro_view lef $macro.lef]
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

# changed nets
set route_nets {}
set missing {}
set file [open $::env(ROUTE_NETS)]
foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set route_nets $name $net
}
close $file
if {[llength $missing] > 0} {
    error "[llength $missing] listed nets are not in the design: [join $missing]"
}
puts "nets to route: [dict size $route_nets]"

# hold every other net as special wiring
# the router moves ordinary wires of any type out of its way, clock trunks
# too, so each held net gets its own shapes as special wires and loses its
# ordinary wire
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set decoder [odb::new_dbWireDecoder]
set held_nets {}
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            lappend open_nets [$net getName]
        }
        $net setSpecial
        lappend held_nets $net
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]

    # segments and vias
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }

    # patches
    # the path iterator skips RECT patches, so they are decoded here, with
    # their offsets read from the wire data because some OpenROAD builds do
    # not wrap the decoder's getRect for Tcl
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                            $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            odb::dbSBox_create $swire [$decoder getLayer] \
                [expr {$x + [$wire getData $index]}] \
                [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                [expr {$x + [$wire getData [expr {$index + 2}]]}] \
                [expr {$y + [$wire getData [expr {$index + 3}]]}] NONE
        }
    }

    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
puts "held nets: [llength $held_nets]"
if {[llength $open_nets] > 0} {
    puts "warning: [llength $open_nets] unlisted nets have no wiring and stay open:\
        [lrange $open_nets 0 19]"
}

# routes
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt
# the layer range comes from set_routing_layers alone, because the router
# refuses its own layer options here. The router's antenna cure is kept to
# changes of metal, so that a fault it cannot mend is left to the diode step.
source tools/route_held_detail.tcl
puts "router violations: [detailed_route_num_drvs]"

# checks
# a cell added by the router would break the metal-only change
if {[llength [$block getInsts]] != $cell_count} {
    error "the router changed the cell count from $cell_count to [llength [$block getInsts]]"
}
set unrouted {}
dict for {name net} $route_nets {
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "[llength $unrouted] listed nets are unrouted: [join $unrouted]"
}

# the held wiring is dropped before the DEF is written, because some of its
# patches are odd in both directions and cannot be written as special wires.
# Only the changed nets are taken from this DEF.
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $out/routed.def
