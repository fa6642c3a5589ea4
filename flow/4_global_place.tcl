set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
read_db $out/3_scan_swap.odb
source flow/libraries.tcl
source flow/constraints.tcl

# routing resources
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# port buffers
buffer_ports -inputs -outputs

# tie cells at the macros
# synthesis gives all constant inputs two nets that span the die; the macros'
# mask, delay and memory-test pins have a 0.6 ns slew limit that the buffer
# trees on those nets missed at sign-off, so each constant macro pin gets a tie
# cell of its own, before the placer's timing repair can buffer the shared nets
set block [ord::get_db_block]
set macro_ties 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set tie_master [[$driver getInst] getMaster]
        if {![string match sg13g2_tie* [$tie_master getName]]} continue
        set name "macro_tie_$macro_ties"
        set tie [odb::dbInst_create $block $tie_master $name]
        set tie_net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
        $iterm disconnect
        $iterm connect $tie_net
        set pin_box [$iterm getBBox]
        $tie setLocation [$pin_box xMin] [$pin_box yMin]
        $tie setPlacementStatus PLACED
        incr macro_ties
    }
}
puts "tie cells given to macro pins: $macro_ties"
global_connect

# placement regions
# where the level's settings name regions, the cells that match a region's
# patterns are placed inside its box
if {[info exists place_regions]} {
    set dbu [$block getDefUnits]
    foreach {name box patterns} $place_regions {
        set region [odb::dbRegion_create $block $name]
        lassign [lmap coordinate $box {expr {round($coordinate * $dbu)}}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        puts "region $name: $members cells"
    }
}

# read registers of the deep macros
# where the level's settings name deep macros, their read registers are put
# at the pins before the rest is placed
if {[info exists deep_read_units]} {
    source flow/deep_reads.tcl
}

# placement
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_tns
report_wns
report_design_area

write_db $out/4_global_place.odb
write_def $out/4_global_place.def
