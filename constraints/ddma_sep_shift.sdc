set constraint_mode shift
source [file join [file dirname [info script]] ddma_sep.sdc]
