# Flat constraints, mode B

source [file join [file dirname [info script]] visor_fsi_func_b.sdc]
source [file join [file dirname [info script]] visor_flat_common.sdc]
