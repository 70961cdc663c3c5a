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

# Every supply pin must sit on a net of its own kind, which the grid check
# alone does not see for a cell that lost its connection.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {!$open} { puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are open or on the wrong net" }
}
