# Lane constraints, mode A

set mode func_a
source [file join [file dirname [info script]] visor_lane_common.sdc]
