# the level's constraint files in order; a grade's own file sets the period
# that the main file reads
foreach sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/ssw_engine.sdc"}] {
    read_sdc $sdc
}
source $platform/setRC.tcl
