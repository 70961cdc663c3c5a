source flow/settings.tcl
set out build/flow

proc load_stage {database} {
    foreach lib $::slow_libs { read_liberty $lib }
    read_db $database
    read_sdc $::sdc
    source $::platform/setRC.tcl
    set_thread_count $::threads
}

proc save_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
}
