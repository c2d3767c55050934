# Top constraints, mode B

set mode func_b
source [file join [file dirname [info script]] visor_fsi_common.sdc]
