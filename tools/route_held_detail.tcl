# detailed route of the held-wiring session, sourced by flow/eco_route_held.tcl
# -bridge_antennas keeps the router's own antenna cure to metal bridges: its
# other remedy adds a diode cell, which a metal-only change must not take, and
# a fault that no bridge mends is left to the spare diode step. The antenna
# trial sets route_held_cure to -skip_antennas to keep its faults.
if {![info exists route_held_cure]} {
    set route_held_cure -bridge_antennas
}
detailed_route -output_drc $out/route_drc.rpt -or_seed $route_seed -verbose 1 $route_held_cure
