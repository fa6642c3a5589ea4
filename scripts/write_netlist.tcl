set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set def_file $::env(DEF)
set netlist $::env(NETLIST)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    set view $platform/lef/$macro.lef
    if {![file exists $view]} {
        set view $sram_dir/lef/$macro.lef
    }
    read_lef $view
}

read_def $def_file

# cells without signal pins: fill, decap and tap
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "netlist [file normalize $netlist]: [llength [[ord::get_db_block] getInsts]] instances in the layout"
