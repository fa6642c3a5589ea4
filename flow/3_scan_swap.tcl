set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
read_db $out/2_power.odb
source flow/libraries.tcl
source flow/constraints.tcl

# mux-D scan flops
# sg13g2_sdfrbpq_1 adds SCD and SCE to the pins of sg13g2_dfrbpq_1, so each
# flop is made anew under its own name and takes over D, CLK, RESET_B and Q.
# SCE goes to scan_en now; SCD loops back from Q until the chains are stitched
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster [lindex $scan_masters 0]]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_dfrbpq_1"} {
        if {[string match {sg13g2_*df*} $master] || [string match {sg13g2_dl*} $master]} {
            error "[$inst getName]: $master has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SCE] connect $scan_enable
    if {[dict get $nets Q] ne "NULL"} { [$flop findITerm SCD] connect [dict get $nets Q] }
    incr swapped
}
puts "scan flops: $swapped"
global_connect

write_db $out/3_scan_swap.odb
write_def $out/3_scan_swap.def
