source flow/load.tcl
set ::clock_tree_built 1
foreach name {ECO1_DATABASE ECO1_NETLIST_PATCH} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
load_stage $::env(ECO1_DATABASE) all

set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set fanout_limit $cluster_size         ;# the kit's fanout limit, which clock nets keep too

# PATCH
set patch {cell {} net {} connect {} clock {} remove {}}
set file [open $::env(ECO1_NETLIST_PATCH)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set kind [lindex $line 0]
    if {![dict exists $patch $kind]} { error "patch: unknown record $kind" }
    dict lappend patch $kind [lrange $line 1 end]
}
close $file

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

# New names take escaped brackets, as the netlist reader stores them, unless
# they name a bit of a plain bus.
proc odb_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*\[[0-9]+\]$} $name]} { return $name }
    string map {[ \\[ ] \\]} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return "" }
    return $net
}

# Nets whose pins change are collected here, and their wires are destroyed
# before the incremental route.
set touched {}
proc touch {net} {
    if {$net ne "" && $net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# START STATE
# Every cell of the start database keeps its place. The clk flops are the
# scan flops among which the new ones join their chains.
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [$inst getPlacementStatus]
}
set clk_flops {}
foreach cell [all_registers -clock clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} { dict set clk_flops [$inst getName] 1 }
}

# Only new cells move. Start cells are locked around each legalization and
# get their own status back after it.
proc legalize_new {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start $name]} { $inst setPlacementStatus [dict get $::start $name] }
    }
}

remove_fillers
global_route -start_incremental

# REMOVED CELLS
foreach record [dict get $patch remove] {
    set inst [find_inst [lindex $record 0]]
    puts "eco1: remove [lindex $record 0], [join [lrange $record 1 end]]"
    foreach iterm [$inst getITerms] { touch [signal_net $iterm] }
    odb::dbInst_destroy $inst
}

# NEW CELLS
# Flops are built as the scan twins of their masters, like every other flop.
set new_cells {}
foreach record [dict get $patch cell] {
    lassign $record name master
    if {[dict exists $scan_twins $master]} { set master [dict get $scan_twins $master] }
    if {[$block findInst $name] ne "NULL"} { error "cell $name is already in the database" }
    set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
    if {$inst eq "NULL"} { error "no master $master for $name" }
    dict set new_cells [$inst getName] $inst
}
foreach record [dict get $patch net] {
    if {[$block findNet [lindex $record 0]] ne "NULL"} { error "net [lindex $record 0] is already in the database" }
    odb::dbNet_create $block [odb_name [lindex $record 0]]
}

# CONNECTIONS
foreach record [dict get $patch connect] {
    lassign $record name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    touch [signal_net $iterm]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

# A net that lost every pin to the patch goes with it.
dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# PLACES
# Each new cell starts at the mean of what it connects to: the driver of
# each input and the loads of its output. Chains of new cells settle over a
# few rounds.
proc anchors {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq "" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SCD SCE}} continue
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {[$iterm getIoType] ne "OUTPUT" && [$other getIoType] ne "OUTPUT"} continue
            set name [[$other getInst] getName]
            if {[dict exists $::new_cells $name]} {
                lappend found [list cell $name]
            } else {
                lappend found [list at {*}[centre [$other getInst]]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend found [list at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $found
}

proc mean {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set links {}
set fixed_points {}
dict for {name inst} $new_cells {
    dict set links $name [anchors $inst]
    foreach anchor [dict get $links $name] {
        if {[lindex $anchor 0] eq "at"} { lappend fixed_points [lrange $anchor 1 2] }
    }
}
if {![llength $fixed_points]} { error "no new cell connects to a placed cell" }
set places [dict map {name inst} $new_cells { mean $fixed_points }]
for {set round 0} {$round < 30} {incr round} {
    set next {}
    dict for {name anchor_list} $links {
        set points [lmap anchor $anchor_list {
            if {[lindex $anchor 0] eq "at"} { lrange $anchor 1 2 } else { dict get $places [lindex $anchor 1] }
        }]
        dict set next $name [expr {[llength $points] ? [mean $points] : [dict get $places $name]}]
    }
    set places $next
}

proc put_at {inst point} {
    set master [$inst getMaster]
    $inst setLocation [expr {int([lindex $point 0] - [$master getWidth] / 2)}] \
        [expr {int([lindex $point 1] - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
dict for {name inst} $new_cells { put_at $inst [dict get $places $name] }

# CLOCKS
# A new flop takes the leaf net of the nearest register of its neighbour
# group. Where that leaf would pass the fanout limit, the new flops get
# leaf buffers of their own, of the leaf's own master, beside it on the
# net above.
set leaves {}
set neighbour_of {}
foreach record [dict get $patch clock] {
    set flop [find_inst [lindex $record 0]]
    set nearest ""
    foreach name [lrange $record 1 end] {
        set other [find_inst $name]
        set reach [distance [centre $flop] [centre $other]]
        if {$nearest eq "" || $reach < $best} {
            set nearest $other
            set best $reach
        }
    }
    dict set neighbour_of [$flop getName] $nearest
    dict lappend leaves [[$nearest findITerm CLK] getNet] $flop
}

proc sink_count {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }]
}

set leaf_buffers 0
dict for {leaf flops} $leaves {
    if {[sink_count $leaf] + [llength $flops] <= $fanout_limit} {
        foreach flop $flops { [$flop findITerm CLK] connect $leaf }
        touch $leaf
        puts "eco1: [llength $flops] flops on [$leaf getName]"
        continue
    }
    set driver [[$leaf getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    set groups [expr {([llength $flops] + $fanout_limit - 1) / $fanout_limit}]
    if {[sink_count $parent] + $groups > $fanout_limit} {
        error "[$parent getName] has no room for $groups more leaf buffers"
    }
    set flops [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $flops [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
        set name eco1_clock_leaf_$leaf_buffers
        incr leaf_buffers
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        # The netlist readers of sign-off refuse a net that shares a cell's name.
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        if {[$leaf getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule [$leaf getNonDefaultRule] }
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $net
        foreach flop $members { [$flop findITerm CLK] connect $net }
        put_at $buffer [mean [lmap flop $members { centre $flop }]]
        dict set new_cells $name $buffer
        touch $parent
        touch $net
        puts "eco1: [llength $members] flops on $name ([[$driver getMaster] getName]), beside [$driver getName] on [$parent getName]"
    }
}

# SCAN
# A new flop takes its neighbour's scan enable and joins the hop between two
# clk flops where it adds the least wire. The hop from a synchronizer's
# first stage to its second stays whole.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} { return $inst }
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [signal_net $iterm] eq ""} continue
            set iterm
        }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set hops {}
dict for {name _} $clk_flops {
    set to [$block findInst $name]
    set from [scan_source [$to findITerm SCD]]
    if {$from eq "" || [string match $first_stage_pattern [$from getName]]} continue
    lappend hops [list $from $to]
}

dict for {name flop} $new_cells {
    if {[$flop findITerm SCD] eq "NULL"} continue
    set neighbour [dict get $neighbour_of $name]
    [$flop findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    touch [[$neighbour findITerm SCE] getNet]
    set here [centre $flop]
    set best ""
    set index 0
    foreach hop $hops {
        lassign $hop from to
        set cost [expr {[distance [centre $from] $here] + [distance $here [centre $to]] \
            - [distance [centre $from] [centre $to]]}]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set chosen $index
        }
        incr index
    }
    lassign [lindex $hops $chosen] from to
    set scan_in [[$to findITerm SCD] getNet]
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block [odb_name "${name}_scan_q"]] }
    [$to findITerm SCD] disconnect
    [$to findITerm SCD] connect [$q getNet]
    [$flop findITerm SCD] connect $scan_in
    touch $scan_in
    touch [$q getNet]
    set hops [lreplace $hops $chosen $chosen [list $from $flop] [list $flop $to]]
    puts [format "eco1: %s joins the chain between %s and %s, %.1f um more wire" $name [$from getName] \
        [$to getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# LEGALIZATION
legalize_new
check_placement -verbose
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] { touch [signal_net $iterm] }
}
set cells_added [dict size $new_cells]
set cells_removed [llength [dict get $patch remove]]

# ROUTE
# The router takes up the touched nets from what is left of their wires.
proc route_touched {nets stem} {
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::out/${stem}_drc.rpt -droute_end_iter $::route_iterations -verbose 1
    set violations [detailed_route_num_drvs]
    filler_placement $::fill_cells
    global_connect
    return $violations
}

set rerouted $touched
puts "eco1: $cells_added cells added, $cells_removed removed, [dict size $touched] nets rerouted"
set violations [route_touched [dict keys $touched] eco1_patch]

# TIMING
# The router also moved neighbouring wires and clock trunks, so the whole
# design is timed again and every endpoint under the ECO margins repaired.
time_routed $out/eco1_patch
report_slacks
set missed 0
foreach row [scene_slacks] {
    lassign $row scene check worst
    if {$worst < ($check eq "hold" ? $eco_hold_margin : $eco_setup_margin)} { set missed 1 }
}
set sram_short [sram_hold_short $sram_hold_target]
puts "eco1: [llength $sram_short] SRAM inputs under $sram_hold_target ns of hold at the fast corner"
set rule_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts "eco1: $rule_misses slew, capacitance and fanout violations"

if {$missed || [llength $sram_short] || $rule_misses} {
    # SNAPSHOT
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # REPAIR
    # Standard cells of the start are held as they are, so that the repair
    # only adds cells and resizes the new ones, and no start cell moves. The
    # SRAMs stay free, because insert_buffer refuses the pin of a held cell.
    set start_cells [lmap inst [$block getInsts] {
        if {![dict exists $start [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set inst
    }]
    foreach inst $start_cells { $inst setDoNotTouch 1 }
    global_route -start_incremental
    repair_design
    if {$missed} {
        repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
            -skip_cell_moves -skip_placing_again
    }

    # SRAM INPUT HOLD
    foreach entry [sram_hold_short $sram_hold_target] {
        lassign $entry pin hold
        set setup [pin_slack $pin max slow]
        if {$setup < $sram_hold_setup_least} {
            puts [format "eco1: %s keeps hold %.3f ns, setup %.3f ns is too little for a delay cell" \
                [get_full_name $pin] $hold $setup]
            continue
        }
        insert_buffer -buffer_cell $sram_hold_cell -load_pins $pin -buffer_name eco1_sram_hold \
            -net_name eco1_sram_hold
    }
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} { error "the repair removed $name" }
    }
    foreach inst $start_cells { $inst setDoNotTouch 0 }
    legalize_new

    set repaired {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        if {[dict exists $start $name]} { error "the repair changed the start cell $name" }
        if {![dict exists $before $name]} { incr cells_added }
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net ne ""} { dict set repaired [$net getName] 1 }
        }
    }
    puts "eco1: the repair touched [dict size $repaired] nets"
    set rerouted [dict merge $rerouted $repaired]
    set violations [route_touched [dict keys $repaired] eco1_repair]
} else {
    puts "eco1: nothing to repair"
}

# CHECKS
set antennas [check_antennas -report_file $out/eco1_antenna.rpt]
check_placement -verbose
global_connect
check_supplies
puts "eco1: $violations router violations, $antennas antenna violations"
if {$violations || $antennas} { error "$violations router violations and $antennas antenna violations remain" }

time_routed $out/eco1
foreach entry [sram_hold_short $sram_hold_margin] {
    lassign $entry pin hold
    puts [format "eco1: %s has hold %.3f ns at the fast corner and setup %.3f ns at the slow one" \
        [get_full_name $pin] $hold [pin_slack $pin max slow]]
}
report_design_area
report_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# RESULTS
write_summary $out/eco1.summary $violations
set summary [open $out/eco1.summary a]
puts $summary "cells_added $cells_added"
puts $summary "cells_removed $cells_removed"
puts $summary "nets_rerouted [dict size $rerouted]"
close $summary
puts "eco1: $cells_added cells added, $cells_removed removed, [dict size $rerouted] nets rerouted"

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $out/final_pg.v
