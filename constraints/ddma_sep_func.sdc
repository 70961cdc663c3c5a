set constraint_mode func
source [file join [file dirname [info script]] ddma_sep.sdc]
