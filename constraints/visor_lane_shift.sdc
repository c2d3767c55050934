# Lane constraints, scan shift

set mode shift
source [file join [file dirname [info script]] visor_lane_common.sdc]
