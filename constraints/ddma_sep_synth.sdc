set constraint_mode func
set handshake_bounds clock
source [file join [file dirname [info script]] ddma_sep.sdc]
