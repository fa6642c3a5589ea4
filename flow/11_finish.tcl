set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
read_db $out/10_eco.odb
source flow/libraries.tcl

# fill
# fill cells alone: the decap cells break the Metal1 rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/11_finish.odb
write_def $out/11_finish.def
write_def $out/final.def
