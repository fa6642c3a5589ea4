set out $::env(FLOW_OUT)
read_db $out/1_floorplan.odb
source flow/libraries.tcl
source flow/constraints.tcl

# supplies
# the macros' periphery (VDD!) and array (VDDARRAY!) share the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps are the block's supply pins, where the SoC's TopMetal2 lands.
# Their 30 um pitch puts a strap of each net over the 38.8 um periphery strip
# of every turned macro. Metal5 straps lie midway between two rails, 13 row
# pairs apart; at 1.2 um they keep clear of the stacked vias from the rails to
# TopMetal1, which 2 um wide straps, under the wide-metal spacing, cut off
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 98.28 -offset 46.65
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macros in R0 and MX
# their Metal4 supply pins run north-south, so Metal5 straps cross them; the
# 20 um pitch puts two of each net over the 38.8 um periphery strip
define_pdn_grid -name macro_upright -macro -default -orient {R0 MX} -halo 2.0
add_pdn_stripe -grid macro_upright -layer Metal5 -width 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

# macros in R90 and R270
# their Metal4 supply pins run east-west like Metal5, so the core's TopMetal1
# straps cross them and reach them through stacked vias
define_pdn_grid -name macro_turned -macro -default -orient {R90 R270}
add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_power.odb
write_def $out/2_power.def
