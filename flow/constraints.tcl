read_sdc constraints/ssw_engine.sdc
source $platform/setRC.tcl
