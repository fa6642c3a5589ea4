# the held-wiring route with the router's own antenna cure left out, which
# OpenROAD's detailed router does not have; the antenna trial builds its fault
# with it
set route_held_cure -skip_antennas
source flow/eco_route_held.tcl
