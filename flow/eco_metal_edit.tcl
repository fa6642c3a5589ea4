set out $::env(ECO_OUT)
file mkdir $out
source $::env(FLOW_SETTINGS)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
source flow/libraries.tcl
foreach macro $::env(SRAM_MACROS) {
    read_lef [macro_view lef $macro.lef]
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

# the base cells as they stand
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# connection changes from the spare mapping
proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "instance $name is not in the design" }
    return $inst
}
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "net $name is not in the design" }
    return $net
}
proc eco_net_create {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name is already in the design" }
    odb::dbNet_create $::block $name
}
proc eco_net_destroy {name} { odb::dbNet_destroy [eco_net $name] }
proc eco_disconnect {inst pin} { [[eco_inst $inst] findITerm $pin] disconnect }
proc eco_connect {inst pin net} {
    set iterm [[eco_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} { error "$inst has no pin $pin" }
    $iterm connect [eco_net $net]
}
# the spare ties are kept out of repair, and a kept net takes no new pin
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
source $::env(ECO_EDITS)

# a metal-only change: every cell with its master, place and orientation
set count [llength [$block getInsts]]
if {$count != [dict size $base_cells]} { error "cell count changed from [dict size $base_cells] to $count" }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} { error "$name is new" }
    if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "$name changed"
    }
}

# no input left open
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            puts "open input [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open > 0} { error "$open inputs are left open" }

# changed nets lose their wires and are routed again
set file [open $::env(ECO_EDITS).nets]
set changed 0
foreach name [split [read $file] \n] {
    if {$name eq ""} continue
    set net [eco_net $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
}
close $file
puts "eco: $count cells unchanged, $changed nets to route"
write_def $out/patched.def
