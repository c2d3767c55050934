# Flat constraints, scan shift

source [file join [file dirname [info script]] visor_fsi_shift.sdc]
source [file join [file dirname [info script]] visor_flat_common.sdc]
