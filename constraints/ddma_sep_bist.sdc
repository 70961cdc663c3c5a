set constraint_mode bist
source [file join [file dirname [info script]] ddma_sep.sdc]
