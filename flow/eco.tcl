source flow/load.tcl
set ::clock_tree_built 1
load_stage $out/7_route.odb all

set_routing_layers -signal $signal_layers
set_dont_use $dont_use
time_routed $out/8_eco_before
report_slacks

# The round runs only where the extracted layout comes within the ECO
# margins, or where an SRAM input has less hold slack than its own margin.
set missed 0
foreach row [scene_slacks] {
    lassign $row scene check worst
    if {$worst < ($check eq "hold" ? $eco_hold_margin : $eco_setup_margin)} { set missed 1 }
}
set sram_short [sram_hold_short $sram_hold_target]
puts "eco: [llength $sram_short] SRAM inputs under $sram_hold_target ns of hold at the fast corner"

if {$missed || [llength $sram_short]} {
    # SNAPSHOT
    # Cells that the repair adds, resizes or moves have their nets rerouted,
    # and only those.
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # REPAIR
    remove_fillers
    global_route -start_incremental
    repair_design
    if {$missed} {
        repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
    }

    # SRAM INPUT HOLD
    # A delay cell goes before every SRAM input that is short of hold at the
    # fast corner, unless the slow corner's setup slack can't take it.
    foreach entry [sram_hold_short $sram_hold_target] {
        lassign $entry pin hold
        set setup [pin_slack $pin max slow]
        if {$setup < $sram_hold_setup_least} {
            puts [format "eco: %s keeps hold %.3f ns, setup %.3f ns is too little for a delay cell" \
                [get_full_name $pin] $hold $setup]
            continue
        }
        insert_buffer -buffer_cell $sram_hold_cell -load_pins $pin -buffer_name sram_hold -net_name sram_hold
    }
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    puts "eco: [dict size $touched] nets rerouted"
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental

    # ROUTE
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $out/8_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set violations [detailed_route_num_drvs]
} else {
    puts "eco: nothing to repair"
    set summary [open $out/7_route.summary]
    regexp {router_violations (\d+)} [read $summary] -> violations
    close $summary
}
check_antennas -report_file $out/8_eco_antenna.rpt
check_placement -verbose
global_connect
check_supplies

time_routed $out/8_eco
foreach entry [sram_hold_short $sram_hold_margin] {
    lassign $entry pin hold
    puts [format "eco: %s has hold %.3f ns at the fast corner and setup %.3f ns at the slow one" \
        [get_full_name $pin] $hold [pin_slack $pin max slow]]
}
report_design_area
report_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
write_summary $out/8_eco.summary $violations

save_stage 8_eco
