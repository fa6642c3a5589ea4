# a trial base for the reach of the spare grid: the spare base's settings
# without the head-skew room set, so that a metal-only change on it can take
# grid spares and dead gates only. It is built and timed after global route,
# and not signed off.
source flow/settings_spare.tcl
set spare_room_names {}
set spare_room_anchors {}
