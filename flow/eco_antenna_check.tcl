set out $::env(ANTENNA_OUT)
file mkdir $out
source $::env(FLOW_SETTINGS)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
source flow/libraries.tcl
foreach macro $::env(SRAM_MACROS) {
    read_lef [macro_view lef $macro.lef]
}
read_def $::env(ANTENNA_DEF)
set block [ord::get_db_block]

proc read_names {path} {
    set file [open $path]
    set names {}
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} { lappend names [string trim $line] }
    }
    close $file
    return $names
}

# changed nets, each checked alone
# a failing net, and each net named in ANTENNA_SHOW, is reported in full
set shown {}
if {[info exists ::env(ANTENNA_SHOW)]} {
    set shown [read_names $::env(ANTENNA_SHOW)]
}
set names [lsort -unique [read_names $::env(ANTENNA_NETS)]]
set report [open $out/antennas.rpt w]
set failing 0
foreach name $names {
    if {[$block findNet $name] eq "NULL"} { error "net $name is not in the design" }
    set count [check_antennas -net $name]
    if {$count > 0} { incr failing }
    if {$count > 0 || $name in $shown} {
        check_antennas -net $name -verbose -report_file $out/net.rpt
        set file [open $out/net.rpt]
        puts -nonewline $report [read $file]
        close $file
    }
}
close $report
file delete $out/net.rpt
puts "antenna check: $failing of [llength $names] changed nets failing"
