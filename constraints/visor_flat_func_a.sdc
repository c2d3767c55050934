# Flat constraints, mode A

source [file join [file dirname [info script]] visor_fsi_func_a.sdc]
source [file join [file dirname [info script]] visor_flat_common.sdc]
