set out $::env(FLOW_OUT)
file mkdir $out
source $::env(FLOW_SETTINGS)

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
source flow/libraries.tcl
foreach macro $::env(SRAM_MACROS) {
    read_lef [macro_view lef $macro.lef]
}

read_verilog $::env(SYNTH_NETLIST)
link_design ssw_engine
source flow/constraints.tcl

# outline
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area

# tracks
lassign $track_pitch x_pitch y_pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros
# each wrapper holds exactly one macro of its size
set block [ord::get_db_block]
foreach {unit master orient x y} $macro_places {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match "$unit.*" $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$unit: [llength $found] instances of $master"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set macros $unit $inst
}

# halos
# row pieces under 30 um between two halos would hold no supply strap
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 30

# room for the head-skew change
# the skew adder and its flops go between the spiral index and the map
# address registers, which sit at the address pins of each map bank, so the
# placer keeps an area east of the halo and beside those pins below half full
set dbu [$block getDbUnitsPerMicron]
foreach unit $skew_room_units {
    set inst [dict get $macros $unit]
    set low {}
    set high {}
    foreach iterm [$inst getITerms] {
        if {![string match {A_ADDR*} [[$iterm getMTerm] getName]]} continue
        lappend low [[$iterm getBBox] yMin]
        lappend high [[$iterm getBBox] yMax]
    }
    set west [expr {[[$inst getBBox] xMax] + round($macro_halo * $dbu)}]
    if {[info exists skew_room_offset]} {
        incr west [expr {round($skew_room_offset * $dbu)}]
    }
    set blockage [odb::dbBlockage_create $block $west \
        [expr {[tcl::mathfunc::min {*}$low] - round($skew_room_margin * $dbu)}] \
        [expr {$west + round($skew_room_width * $dbu)}] \
        [expr {[tcl::mathfunc::max {*}$high] + round($skew_room_margin * $dbu)}]]
    $blockage setMaxDensity $skew_room_density
}

# pins
# each group keeps its edge, inside the span that the level's settings give
# it; a level that keeps another level's pin places takes each pin's layer and
# box from that level's floorplan instead
if {[info exists pin_places]} {
    source $pin_places
} else {
    foreach {ports edge begin end} $pin_groups {
        set_io_pin_constraint -pin_names [get_ports $ports] -region $edge:$begin-$end
    }
    lassign $pin_layers horizontal vertical
    place_pins -hor_layers $horizontal -ver_layers $vertical
}

# routing layers
# signals stay on Metal1 to Metal5; TopMetal1 carries the supply straps and
# TopMetal2 belongs to the SoC
set_routing_layers -signal $signal_layers

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
