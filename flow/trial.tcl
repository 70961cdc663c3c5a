source flow/load.tcl
set ::clock_tree_built 1
foreach name {TRIAL_DATABASE FLOW_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set database $::env(TRIAL_DATABASE)

# The trial writes final.* of its own, which must never land beside the
# release's.
if {[file normalize $out] eq [file normalize [file dirname $database]]} {
    error "FLOW_OUT is the folder of $database"
}
set threads [expr {[info exists ::env(TRIAL_THREADS)] ? $::env(TRIAL_THREADS) : 4}]
file mkdir $out
load_stage $database all

set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START STATE
# Every cell, fill included, must keep its master, site and orientation,
# which is checked against this snapshot at the end.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc rule_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}
}

set start [cell_state]
time_routed $out/trial_start
report_slacks
set start_rule_misses [rule_misses]

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} { format %.1f [expr {double($value) / $::dbu}] }

proc loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Worst slack of the paths through a pin over the scenes of one corner.
proc through_slack {iterm side corner} {
    set pin [sta::db_to_sta_pin $iterm]
    set worst 1e9
    foreach scene [get_scenes] {
        if {![string match *_$corner [$scene name]]} continue
        set path [lindex [find_timing_paths -through $pin -scenes [$scene name] -path_delay $side] 0]
        if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}

# Every net whose pins change is rerouted. A cell or net that is dont_touch
# is released only while its pin moves, because the database refuses the
# change otherwise (ODB-0373), and is held again at once.
set touched {}
proc touch {net} { dict set ::touched [$net getName] $net }

proc rewire {iterm net} {
    set old [$iterm getNet]
    set held {}
    foreach object [list [$iterm getInst] $old $net] {
        if {$object eq "NULL"} continue
        lappend held $object [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
    }
    $iterm connect $net
    touch $net
    foreach {object flag} $held { $object setDoNotTouch $flag }
}

# A new net is named after the spare that drives it, as the tie nets are.
proc output_net {inst {type SIGNAL}} {
    set name [$inst getName]_out
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "net $name is already in the database" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType $type
    return $net
}

# A spare is free while its output is open.
proc free_spare {name} {
    set inst [[ord::get_db_block] findInst $::spare_prefix$name]
    if {$inst eq "NULL"} { error "no spare $::spare_prefix$name" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { error "spare [$inst getName] is in use" }
    }
    return $inst
}

set changes {}
global_route -start_incremental

# REVISION BITS
# The version values are read from the RTL patch of the trial. Each bit that
# changes moves its loads from the net of the connected tie to the net of
# the other tie of its pair.
set rtl_patch eco/trial_2_1.patch
set file [open $rtl_patch]
set targets {}
foreach line [split [read $file] \n] {
    if {[regexp {^\+\s*parameter logic \[\d+:0\] (\w+) = \d+'h([0-9A-Fa-f]+)} $line -> parameter value]} {
        dict set targets $parameter [expr {"0x$value"}]
    }
}
close $file

set fields {ID_VERSION u_ahb_regs.g_id_version IDCODE_VERSION u_tap.g_idcode_version}
set pairs [revision_pairs]
dict for {field group} $fields {
    if {![dict exists $targets $field]} { error "$rtl_patch sets no $field" }
    set bits {}
    set old 0
    dict for {bit sides} $pairs {
        if {![regexp {^(.*)\[(\d+)\]\.} [string map {\\ {}} $bit] -> name index] || $name ne $group} continue
        dict set bits $index $sides
        if {[lindex [tie_loads [dict get $sides high]] 1]} { set old [expr {$old | (1 << $index)}] }
    }
    set width [dict size $bits]
    set new [dict get $targets $field]
    if {!$width || $new >> $width} { error "$field of $width bits cannot hold $new" }
    set digits [expr {($width + 3) / 4}]
    puts [format "trial: %s goes from 0x%0*x to 0x%0*x" $field $digits $old $digits $new]
    for {set index 0} {$index < $width} {incr index} {
        set before [expr {($old >> $index) & 1}]
        set after [expr {($new >> $index) & 1}]
        if {$before == $after} continue
        set from [dict get $bits $index [expr {$before ? "high" : "low"}]]
        set to [dict get $bits $index [expr {$after ? "high" : "low"}]]
        set from_net [lindex [tie_loads $from] 0]
        set to_net [lindex [tie_loads $to] 0]
        if {$to_net eq "NULL"} { error "[$to getName] has no output net" }
        set moved {}
        foreach iterm [loads $from_net] {
            rewire $iterm $to_net
            lappend moved [pin_name $iterm]
        }
        lappend changes "$field bit $index: [join $moved] moved from [$from_net getName] to [$to_net getName]"
    }
}

# CLOCK LEAF
# The spare flop is clocked from the clk leaf nearest to a cluster's clock
# gate among those with room for one more sink under the fanout limit.
set gates {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(r\\d+c\\d+)_gate0\$" [$inst getName] -> cluster]} { dict set gates $cluster $inst }
}
set clk_flops {}
foreach cell [all_registers -clock clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} { lappend clk_flops $inst }
}
set leaves {}
foreach inst $clk_flops {
    set net [[$inst findITerm CLK] getNet]
    dict set leaves [$net getName] $net
}
set nearest ""
foreach net [dict values $leaves] {
    if {[llength [loads $net]] >= $cluster_size || [$net getFirstOutput] eq "NULL"} continue
    set driver [centre [[$net getFirstOutput] getInst]]
    dict for {cluster gate} $gates {
        set reach [distance $driver [centre $gate]]
        if {$nearest eq "" || $reach < $nearest} {
            set nearest $reach
            set leaf $net
            set chosen $cluster
        }
    }
}
if {$nearest eq ""} { error "no clk leaf has room for another sink" }
set gate [free_spare ${chosen}_gate0]
set buffer [free_spare ${chosen}_buf0]
set flop ""
foreach index {0 1 2} {
    if {[catch {free_spare ${chosen}_flop$index} found]} continue
    set flop $found
    break
}
if {$flop eq ""} { error "cluster $chosen has no free flop" }
set tie_high [lindex [tie_loads [$block findInst ${spare_prefix}${chosen}_tiehigh0]] 0]
if {[llength [loads $tie_high]] >= $spare_tie_fanout} { error "[$tie_high getName] has no room for the gate" }

# FLOP DATA
# The flop loads the data net of a nearby clk register. It is clocked later
# than that register, through the spare gate and buffer, so the net needs
# hold slack to spare as well as setup slack, and all its paths start at clk.
set flop_setup_least 0.5
set flop_hold_least 0.3
set here [centre $flop]
set nearby [lsort -integer -index 0 [lmap inst $clk_flops { list [distance [centre $inst] $here] $inst }]]
set data ""
foreach entry [lrange $nearby 0 99] {
    set register [lindex $entry 1]
    if {[string match $first_stage_pattern [$register getName]]} continue
    set pin [$register findITerm D]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [loads $net]] >= $cluster_size} continue
    if {[llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} continue
    if {[pin_slack [sta::db_to_sta_pin $pin] min fast] < $flop_hold_least} continue
    if {[through_slack [$net getFirstOutput] max slow] < $flop_setup_least} continue
    set path [lindex [find_timing_paths -to [sta::db_to_sta_pin $pin] -scenes func_slow -path_delay max] 0]
    if {$path eq "" || [get_name [get_property $path startpoint_clock]] ne "clk"} continue
    set data $net
    set neighbour $register
    break
}
if {$data eq ""} { error "no clk data net near [$flop getName] has the slack for it" }

# SCAN ENABLE
# The flop and the gate take the scan enable of the nearest scan flop whose
# net has room for both.
set scan_enable ""
foreach entry $nearby {
    set net [[[lindex $entry 1] findITerm SCE] getNet]
    if {$net ne "NULL" && [llength [loads $net]] <= $cluster_size - 2} {
        set scan_enable $net
        break
    }
}
if {$scan_enable eq ""} { error "no scan enable net has room near [$flop getName]" }

# SCAN HOP
# The flop joins the hop between two clk flops of a chain where it adds the
# least wire. Hold buffers on a hop are passed over to find its first flop,
# and the hop from a synchronizer's first stage to its second stays whole.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} { return $inst }
        set inputs [lmap input [$inst getITerms] {
            if {[$input getIoType] ne "INPUT" || [$input getSigType] in {POWER GROUND}} continue
            set input
        }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set added ""
foreach to $clk_flops {
    set from [scan_source [$to findITerm SCD]]
    if {$from eq "" || [string match $first_stage_pattern [$from getName]]} continue
    set cost [expr {[distance [centre $from] $here] + [distance $here [centre $to]] \
        - [distance [centre $from] [centre $to]]}]
    if {$added eq "" || $cost < $added} {
        set added $cost
        set hop [list $from $to]
    }
}
if {$added eq ""} { error "no clk scan hop found" }
lassign $hop from to

# CLOCKED SPARE FLOP
# Leaf, clock gate, buf_4 and flop in series. The gate is enabled by the
# cluster's tie-high and passes the clock in shift mode by its scan enable.
set gated_clock [output_net $gate CLOCK]
set flop_clock [output_net $buffer CLOCK]
set scan_out [output_net $flop]
set scan_in [[$to findITerm SCD] getNet]
rewire [$gate findITerm CLK] $leaf
rewire [$gate findITerm GATE] $tie_high
rewire [$gate findITerm SCE] $scan_enable
rewire [$gate findITerm GCLK] $gated_clock
rewire [$buffer findITerm A] $gated_clock
rewire [$buffer findITerm X] $flop_clock
rewire [$flop findITerm CLK] $flop_clock
rewire [$flop findITerm D] $data
rewire [$flop findITerm SCE] $scan_enable
rewire [$flop findITerm SCD] $scan_in
rewire [$flop findITerm Q] $scan_out
rewire [$to findITerm SCD] $scan_out
lappend changes "clock: [$gate getName] CLK on [$leaf getName] ([llength [loads $leaf]] sinks with it, [microns $nearest] um\
    from its driver), GATE on [$tie_high getName], SCE on [$scan_enable getName], GCLK on [$gated_clock getName]\
    to [$buffer getName], whose [$flop_clock getName] clocks [$flop getName]"
lappend changes "flop: [$flop getName] D on [$data getName] (the data of [$neighbour getName]), RESET_B on\
    [[[$flop findITerm RESET_B] getNet] getName]"
lappend changes "scan: [$flop getName] between [$from getName] and [$to getName], SCD on [$scan_in getName],\
    Q on [$scan_out getName] to [pin_name [$to findITerm SCD]], [microns $added] um more wire"
foreach iterm [loads $scan_out] {
    if {[[$iterm getMTerm] getName] ne "SCD"} { error "[$scan_out getName] reaches [pin_name $iterm]" }
}

# GATE PAIR
# Two inverters of the same cluster go in series before the load of a
# two-pin net near them with setup slack to spare, so the logic stays.
set pair_setup_least 2.0
set pair_reach [expr {30 * $dbu}]
set first [free_spare ${chosen}_inv0]
set second [free_spare ${chosen}_inv1]
set here [centre $first]
set candidates {}
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    if {[distance [centre $inst] $here] > $pair_reach} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[dict exists $touched [$net getName]] || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match $spare_prefix* [[$driver getInst] getName]]} continue
        set cost [expr {[distance [centre [$driver getInst]] $here] + [distance $here [centre $inst]]}]
        lappend candidates [list $cost $iterm $driver]
    }
}
set load ""
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost iterm driver
    if {[through_slack $driver max slow] < $pair_setup_least} continue
    set load $iterm
    break
}
if {$load eq ""} { error "no two-pin net near [$first getName] has $pair_setup_least ns of setup slack" }
set pair_net [$load getNet]
set inverted [output_net $first]
set restored [output_net $second]
rewire [$first findITerm A] $pair_net
rewire [$first findITerm Y] $inverted
rewire [$second findITerm A] $inverted
rewire [$second findITerm Y] $restored
rewire $load $restored
lappend changes "gate pair: [$first getName] and [$second getName] between [pin_name $driver] and [pin_name $load],\
    on [$pair_net getName], [$inverted getName] and [$restored getName]"

# ROUTE
# The router takes up the touched nets from what is left of their wires.
proc route_touched {stem} {
    foreach net [dict values $::touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::out/${stem}_drc.rpt -droute_end_iter $::route_iterations -verbose 1
    detailed_route_num_drvs
}

set violations [route_touched trial_first]
set rerouted $touched
time_routed $out/trial_first
report_slacks

# HOLD DELAY
# A free spare delay cell goes before the endpoint with the least hold slack
# at the fast corner that has one within reach, new scan hop included. The
# endpoint must keep enough setup slack at the slow corner for the cell.
set hold_reach [expr {60 * $dbu}]
set delays {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}\\w+_delay\\d+\$" [$inst getName]]} continue
    if {[[$inst findITerm X] getNet] eq "NULL"} { lappend delays $inst }
}
set fast_scenes [lmap scene [get_scenes] { if {![string match *_fast [$scene name]]} continue; $scene name }]
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes $fast_scenes -sort_by_slack -group_path_count 1000 \
        -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] in {RESET_B SET_B}} continue
    set slack [get_property $path slack]
    if {![dict exists $endpoints $iterm] || $slack < [dict get $endpoints $iterm]} { dict set endpoints $iterm $slack }
}
set endpoint ""
foreach {iterm hold} [lsort -real -stride 2 -index 1 $endpoints] {
    set net [$iterm getNet]
    if {[$net isDoNotTouch]} continue
    set nearest ""
    foreach inst $delays {
        set reach [distance [centre $inst] [centre $iterm]]
        if {$reach <= $hold_reach && ($nearest eq "" || $reach < $nearest)} {
            set nearest $reach
            set delay $inst
        }
    }
    if {$nearest eq ""} continue
    set setup [pin_slack [sta::db_to_sta_pin $iterm] max slow]
    if {$setup < $sram_hold_setup_least} continue
    set endpoint $iterm
    break
}
if {$endpoint eq ""} { error "no endpoint of the 1000 least hold slacks has a free delay cell within reach" }
set delayed_net [$endpoint getNet]
global_route -start_incremental
set touched {}
set delayed [output_net $delay]
rewire [$delay findITerm A] $delayed_net
rewire [$delay findITerm X] $delayed
rewire $endpoint $delayed
lappend changes [format "hold delay: %s before %s on %s and %s, %s um away, hold %.3f ns at the fast corner and\
    setup %.3f ns at the slow one before it" [$delay getName] [pin_name $endpoint] [$delayed_net getName] \
    [$delayed getName] [microns $nearest] $hold $setup]

set violations [route_touched trial_second]
set rerouted [dict merge $rerouted $touched]

# CHECKS
# No cell may be added, removed, resized, moved or turned, and no antenna
# diode is added, so antenna faults are only reported.
set now [cell_state]
set changed 0
dict for {name state} $start {
    if {![dict exists $now $name]} {
        puts "trial: $name was removed"
        incr changed
    } elseif {[dict get $now $name] ne $state} {
        puts "trial: $name changed from $state to [dict get $now $name]"
        incr changed
    }
}
foreach name [dict keys $now] {
    if {![dict exists $start $name]} {
        puts "trial: $name was added"
        incr changed
    }
}
set antennas [check_antennas -report_file $out/trial_antenna.rpt]
check_placement -verbose
check_supplies
puts "trial: $violations router violations, $antennas antenna violations, $changed cells changed,\
    [dict size $rerouted] nets rerouted"

time_routed $out/trial
report_design_area
report_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
set watched [dict create [$flop findITerm D] "flop data" [$flop findITerm SCD] "flop scan input" \
    [$to findITerm SCD] "next scan input" $load "gate pair load"]
if {![dict exists $watched $endpoint]} { dict set watched $endpoint "delayed pin" }
dict for {iterm role} $watched {
    puts [format "trial: %s %s, setup %.3f ns slow, hold %.3f ns fast" $role [pin_name $iterm] \
        [through_slack $iterm max slow] [through_slack $iterm min fast]]
}

set short {}
foreach row [scene_slacks] {
    lassign $row scene check worst
    if {$worst < 0} { lappend short [format "%s %s %.3f ns" $scene $check $worst] }
}
set end_rule_misses [rule_misses]
puts "trial: $end_rule_misses slew, capacitance and fanout violations, $start_rule_misses at the start"

# RESULTS
write_summary $out/trial.summary $violations
set summary [open $out/trial.summary a]
puts $summary "antenna_violations $antennas"
puts $summary "cells_changed $changed"
puts $summary "nets_rerouted [dict size $rerouted]"
close $summary
if {$violations || $antennas || $changed || [llength $short] || $end_rule_misses > $start_rule_misses} {
    error "trial: $violations router violations, $antennas antenna violations, $changed cells changed,\
        [llength $short] scenes with negative slack [join $short {, }], $end_rule_misses rule violations"
}

# The spares are listed beside the start database, and all of them must
# still be there.
file copy -force [file join [file dirname $database] spares.txt] $out/spares.txt
check_provisions 1

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $out/final_pg.v

foreach change $changes { puts "trial: $change" }
