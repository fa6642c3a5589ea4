# the held-wiring route with the router's own antenna cure left out, which
# OpenROAD's detailed router does not have; the antenna trial builds its fault
# with it
rename detailed_route detailed_route_with_cure
proc detailed_route {args} {
    detailed_route_with_cure {*}$args -skip_antennas
}
source flow/eco_route_held.tcl
