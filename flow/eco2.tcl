source flow/load.tcl
source flow/metal_eco.tcl
set ::clock_tree_built 1
foreach name {ECO_DATABASE FLOW_OUT ECO_PATCH} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set database $::env(ECO_DATABASE)
set rtl_patch $::env(ECO_PATCH)
set plan_only [expr {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN)}]

# The stage writes final.* of its own, which must never land beside the
# release's.
if {[file normalize $out] eq [file normalize [file dirname $database]]} {
    error "FLOW_OUT is the folder of $database"
}
set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
file mkdir $out
load_stage $database all

set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start [cell_state]
if {!$plan_only} {
    time_routed $out/eco2_start
    report_slacks
}
set start_rule_misses [rule_misses]

# ANCHORS
# The registers that the new flops sit beside, and the nets that the patch
# reads, are found by name. Each must be exactly one scan flop.
proc register {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]] || [$inst findITerm SCD] eq "NULL"} continue
        set inst
    }]
    if {[llength $found] != 1} { error "[llength $found] registers match $pattern" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is open" }
    return $net
}

set dropped_register [register {u_capture.count_dropped$*}]
set start_register [register {u_capture.gate_start$*}]
set set_registers [list [register {u_out_builder.gate_sets\[0\]$*}] [register {u_out_builder.gate_sets\[1\]$*}]]
set stream_register [register {u_out_builder.stream_set$*}]
set word_register [register {u_out_builder.dout_data\[29\]$*}]
set first_register [register {u_out_builder.dout_first$*}]

set dropped_net [pin_net $dropped_register Q]
set start_net [pin_net $start_register Q]
set header_net [pin_net $first_register D]
set word_net [pin_net $word_register D]

# The handoff select of each parity is read off the gate that loads
# stream_set: an AND-OR of the two gate_sets bits, each with its select,
# and the two selects must be an inverter apart. The gap bits of both
# parities are selected the same way.
proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "net [$net getName] has no driver" }
    return [$driver getInst]
}

proc input_pins {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
        set iterm
    }
}

set stream_d [driver_inst [pin_net $stream_register D]]
if {[[$stream_d getMaster] getName] ne "sg13g2_inv_1"} { error "stream_set is loaded through [[$stream_d getMaster] getName]" }
set select_gate [driver_inst [[lindex [input_pins $stream_d] 0] getNet]]
if {![string match sg13g2_a22oi* [[$select_gate getMaster] getName]]} {
    error "stream_set selects through [[$select_gate getMaster] getName]"
}
set set_nets [lmap register $set_registers { pin_net $register Q }]
set selects {}
foreach pair {{A1 A2} {B1 B2}} {
    set nets [lmap pin $pair { pin_net $select_gate $pin }]
    foreach parity {0 1} {
        set index [lsearch -exact $nets [lindex $set_nets $parity]]
        if {$index < 0} continue
        dict set selects $parity [lindex $nets [expr {1 - $index}]]
    }
}
if {[dict size $selects] != 2} { error "[$select_gate getName] does not select both gate_sets bits" }
set even_select [dict get $selects 0]
set odd_select [dict get $selects 1]
set inverted 0
foreach {from to} [list $even_select $odd_select $odd_select $even_select] {
    set inst [driver_inst $to]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]] && [[lindex [input_pins $inst] 0] getNet] eq $from} {
        set inverted 1
    }
}
if {!$inverted} { error "the selects [$even_select getName] and [$odd_select getName] are not an inverter apart" }

# CLUSTERS
# Spares by cluster and kind, from the list beside the start database.
set spare_list [file join [file dirname $database] spares.txt]
set file [open $spare_list]
set clusters {}
foreach line [split [string trim [read $file]] \n] {
    lassign $line name master
    if {![regexp "^${spare_prefix}(r\\d+c\\d+|\\w+?)_(\[a-z\]+)(\\d+)\$" $name -> cluster kind index]} continue
    dict lappend clusters $cluster $kind$index
}
close $file

set used {}
proc take {cluster kind} {
    foreach name [lsort -dictionary [dict get $::clusters $cluster]] {
        if {![string match $kind\[0-9\]* $name]} continue
        set full $::spare_prefix${cluster}_$name
        if {[dict exists $::used $full]} continue
        set inst [free_spare ${cluster}_$name]
        dict set ::used $full $inst
        return $inst
    }
    error "cluster $cluster has no free $kind"
}

proc free_count {cluster kind} {
    set count 0
    foreach name [dict get $::clusters $cluster] {
        if {[string match $kind\[0-9\]* $name] && ![dict exists $::used $::spare_prefix${cluster}_$name]} { incr count }
    }
    return $count
}

# The grid cluster nearest to a point that still holds the kinds asked for.
# The SRAM pin zones are kept for the SRAM inputs.
proc nearest_cluster {point needs} {
    set best ""
    dict for {cluster names} $::clusters {
        if {![regexp {^r\d+c\d+$} $cluster]} continue
        set ok 1
        foreach {kind count} $needs {
            if {[free_count $cluster $kind] < $count} { set ok 0 }
        }
        if {!$ok} continue
        set inst [[ord::get_db_block] findInst $::spare_prefix${cluster}_[lindex $needs 0]0]
        if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $::spare_prefix${cluster}_[lindex $names 0]] }
        set reach [distance $point [centre $inst]]
        if {$best eq "" || $reach < $best} {
            set best $reach
            set chosen $cluster
        }
    }
    if {$best eq ""} { error "no cluster holds $needs" }
    return $chosen
}

proc midpoint {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# SPARES OF THE PATCH
# The record and its two gates sit beside count_dropped, the flops of both
# parities beside gate_sets, the stream flop and its select beside
# stream_set, and the header bit's gates beside dout_data[29].
set record_cluster [nearest_cluster [centre $dropped_register] {flop 1 nor 2 buf 1}]
set record [take $record_cluster flop]
set record_hold [take $record_cluster nor]
set record_next [take $record_cluster nor]
set launch [take $record_cluster buf]

set parity_cluster [nearest_cluster [midpoint $set_registers] {flop 2}]
set parity_flops [list [take $parity_cluster flop] [take $parity_cluster flop]]

set stream_cluster [nearest_cluster [centre $stream_register] {flop 1 mux 1}]
set stream_flop [take $stream_cluster flop]
set stream_select [take $stream_cluster mux]

set word_cluster [nearest_cluster [centre $word_register] {inv 2 aoi 1}]
set gap_inverter [take $word_cluster inv]
set word_gate [take $word_cluster aoi]
set word_inverter [take $word_cluster inv]

# The net from capture to out_builder is repeated by the buf_4 of the
# clusters nearest to evenly spaced points on the straight line, at most
# repeater_span apart.
set repeater_span [expr {1200 * $dbu}]
set from [centre $launch]
set to [midpoint $parity_flops]
set length [distance $from $to]
set repeater_count [expr {max(0, int(ceil(double($length) / $repeater_span)) - 1)}]
set repeaters {}
for {set index 1} {$index <= $repeater_count} {incr index} {
    set share [expr {double($index) / ($repeater_count + 1)}]
    set point [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
        [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
    lappend repeaters [take [nearest_cluster $point {buf 1}] buf]
}

# NEARBY NETS
# A net is tapped where it has room under the fanout limit: on itself, or
# on the output of a buffer that copies it, whichever driver is nearest.
proc copies {net} {
    set found [list $net]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} { lappend found {*}[copies [$output getNet]] }
    }
    return $found
}

proc tap {net point {room 1}} {
    set best ""
    foreach copy [copies $net] {
        if {[llength [loads $copy]] + $room > $::cluster_size} continue
        set reach [distance [centre [driver_inst $copy]] $point]
        if {$best eq "" || $reach < $best} {
            set best $reach
            set chosen $copy
        }
    }
    if {$best eq ""} { error "no copy of net [$net getName] has room for $room more loads" }
    return $chosen
}

# CLOCK LEAVES
# Each new flop takes the leaf of the register that it sits beside, or
# another leaf of the same parent net with room under the fanout limit.
proc leaf_for {register flop} {
    set leaf [pin_net $register CLK]
    if {[llength [loads $leaf]] < $::cluster_size} { return $leaf }
    set parent [[lindex [input_pins [driver_inst $leaf]] 0] getNet]
    set best ""
    foreach iterm [loads $parent] {
        set output [[$iterm getInst] findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set sibling [$output getNet]
        if {[llength [loads $sibling]] >= $::cluster_size} continue
        set reach [distance [centre [$iterm getInst]] [centre $flop]]
        if {$best eq "" || $reach < $best} {
            set best $reach
            set chosen $sibling
        }
    }
    if {$best eq ""} { error "no leaf beside [$leaf getName] has room for [$flop getName]" }
    return $chosen
}

set clocks [dict create $record [leaf_for $dropped_register $record] \
    [lindex $parity_flops 0] [leaf_for [lindex $set_registers 0] [lindex $parity_flops 0]] \
    [lindex $parity_flops 1] [leaf_for [lindex $set_registers 1] [lindex $parity_flops 1]] \
    $stream_flop [leaf_for $stream_register $stream_flop]]

# The record takes the core reset from the nearest capture register whose
# reset net has room. The other flops, like gate_sets, have no reset and
# keep their tie-high.
set reset ""
set here [centre $record]
set nearest ""
foreach inst [$block getInsts] {
    if {![string match u_capture.* [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} continue
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL" || [llength [loads $net]] >= $cluster_size} continue
    if {[string match sg13g2_tie* [[[driver_inst $net] getMaster] getName]]} continue
    set reach [distance [centre $inst] $here]
    if {$nearest eq "" || $reach < $nearest} {
        set nearest $reach
        set reset $net
    }
}
if {$reset eq ""} { error "no core reset net near [$record getName] has room" }

set gate_start_tap [tap $start_net [centre $record_hold]]
set dropped_tap [tap $dropped_net [centre $record_next]]
set header_tap [tap $header_net [centre $word_gate]]
set even_tap [tap $even_select [centre $stream_select]]

# PLAN
set plan {}
lappend plan [list $record "gap record, D from [$record_next getName], CLK [[dict get $clocks $record] getName],\
    RESET_B [$reset getName]"]
lappend plan [list $record_hold "NOR of the record and [$gate_start_tap getName] (gate_start)"]
lappend plan [list $record_next "NOR of that and [$dropped_tap getName] (count_dropped), the record's next state"]
lappend plan [list $launch "the record to out_builder"]
foreach repeater $repeaters { lappend plan [list $repeater "repeater of the record to out_builder"] }
foreach flop $parity_flops register $set_registers {
    lappend plan [list $flop "gap of the parity of [$register getName], CLK [[dict get $clocks $flop] getName]"]
}
lappend plan [list $stream_select "parity select on [$even_tap getName]"]
lappend plan [list $stream_flop "stream gap, CLK [[dict get $clocks $stream_flop] getName]"]
lappend plan [list $gap_inverter "gap, the stream flop inverted"]
lappend plan [list $word_gate "AND-OR of [$header_tap getName] (gate header), gap and [$word_net getName]"]
lappend plan [list $word_inverter "the new D of [$word_register getName]"]
foreach entry $plan {
    lassign $entry inst role
    puts "eco2 plan: [$inst getName] [[$inst getMaster] getName]: $role"
}
puts "eco2 plan: repeaters [llength $repeaters] over [microns $length] um"
if {$plan_only} { exit }

# CHANGE
set changes [raise_revision $rtl_patch eco2]
global_route -start_incremental

# Gap record: next = (record | gate_start) & !count_dropped, low-active
set record_net [output_net $record]
set hold_net [output_net $record_hold]
set next_net [output_net $record_next]
rewire [$record_hold findITerm A] $record_net
rewire [$record_hold findITerm B] $gate_start_tap
rewire [$record_hold findITerm Y] $hold_net
rewire [$record_next findITerm A] $hold_net
rewire [$record_next findITerm B] $dropped_tap
rewire [$record_next findITerm Y] $next_net
rewire [$record findITerm D] $next_net
rewire [$record findITerm Q] $record_net
rewire [$record findITerm RESET_B] $reset

# Across the block
set carried [output_net $launch]
rewire [$launch findITerm A] $record_net
rewire [$launch findITerm X] $carried
foreach repeater $repeaters {
    set next [output_net $repeater]
    rewire [$repeater findITerm A] $carried
    rewire [$repeater findITerm X] $next
    set carried $next
}

# Per parity and at the handoff
set parity_nets {}
foreach flop $parity_flops {
    set net [output_net $flop]
    rewire [$flop findITerm D] $carried
    rewire [$flop findITerm Q] $net
    lappend parity_nets $net
}
set selected [output_net $stream_select]
rewire [$stream_select findITerm S] $even_tap
rewire [$stream_select findITerm A1] [lindex $parity_nets 0]
rewire [$stream_select findITerm A0] [lindex $parity_nets 1]
rewire [$stream_select findITerm X] $selected
set stream_net [output_net $stream_flop]
rewire [$stream_flop findITerm D] $selected
rewire [$stream_flop findITerm Q] $stream_net

# Header bit: D = D_old | (gate_header & gap), since D_old is 0 on a header
set gap_net [output_net $gap_inverter]
set word_low [output_net $word_gate]
set word_next [output_net $word_inverter]
rewire [$gap_inverter findITerm A] $stream_net
rewire [$gap_inverter findITerm Y] $gap_net
rewire [$word_gate findITerm A1] $header_tap
rewire [$word_gate findITerm A2] $gap_net
rewire [$word_gate findITerm B1] $word_net
rewire [$word_gate findITerm Y] $word_low
rewire [$word_inverter findITerm A] $word_low
rewire [$word_inverter findITerm Y] $word_next
rewire [$word_register findITerm D] $word_next

# Clocks
dict for {flop leaf} $clocks {
    rewire [$flop findITerm CLK] $leaf
    lappend changes "clock: [$flop getName] CLK on [$leaf getName], [llength [loads $leaf]] sinks with it"
}

# SCAN
# Each flop takes the scan enable of the nearest scan flop whose net has
# room, and joins the hop between two flops of a clk chain where it adds
# the least wire. The hop from a synchronizer's first stage stays whole.
set clk_flops {}
foreach cell [all_registers -clock clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL" && ![string match $spare_prefix* [$inst getName]]} { lappend clk_flops $inst }
}
foreach flop [list $record {*}$parity_flops $stream_flop] {
    set here [centre $flop]
    set nearby [lsort -integer -index 0 [lmap inst $clk_flops { list [distance [centre $inst] $here] $inst }]]
    set scan_enable ""
    foreach entry $nearby {
        set net [[[lindex $entry 1] findITerm SCE] getNet]
        if {$net ne "NULL" && [llength [loads $net]] < $cluster_size} {
            set scan_enable $net
            break
        }
    }
    if {$scan_enable eq ""} { error "no scan enable net has room near [$flop getName]" }

    set added ""
    foreach to_flop [concat $clk_flops [dict values $used]] {
        if {[string match $spare_prefix* [$to_flop getName]] && ![dict exists $clocks $to_flop]} continue
        if {$to_flop eq $flop || [$to_flop findITerm SCD] eq "NULL"} continue
        set from_flop [scan_source [$to_flop findITerm SCD]]
        if {$from_flop eq "" || $from_flop eq $flop || [string match $first_stage_pattern [$from_flop getName]]} continue
        set cost [expr {[distance [centre $from_flop] $here] + [distance $here [centre $to_flop]] \
            - [distance [centre $from_flop] [centre $to_flop]]}]
        if {$added eq "" || $cost < $added} {
            set added $cost
            set hop [list $from_flop $to_flop]
        }
    }
    if {$added eq ""} { error "no clk scan hop found for [$flop getName]" }
    lassign $hop from_flop to_flop
    set scan_in [[$to_flop findITerm SCD] getNet]
    rewire [$flop findITerm SCE] $scan_enable
    rewire [$flop findITerm SCD] $scan_in
    rewire [$to_flop findITerm SCD] [[$flop findITerm Q] getNet]
    lappend changes "scan: [$flop getName] between [$from_flop getName] and [$to_flop getName], SCE on\
        [$scan_enable getName], [microns $added] um more wire"
}

set violations [route_touched eco2_first]
set rerouted $touched
time_routed $out/eco2_first
report_slacks

# HOLD AND SETUP REPAIR
# Endpoints of the changed logic with hold below the flow's ECO margin at
# the fast corner get the nearest free spare delay cell before them. Setup
# is only checked, since the new paths start a whole cycle early.
set hold_reach [expr {80 * $dbu}]
set watched {}
foreach inst [dict values $used] {
    foreach iterm [input_pins $inst] {
        if {[[$iterm getMTerm] getName] in {RESET_B}} continue
        lappend watched $iterm
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        foreach load [loads [$iterm getNet]] {
            if {[[$load getInst] findITerm SCD] ne "NULL"} { lappend watched $load }
        }
    }
}
lappend watched [$word_register findITerm D]
set watched [lsort -unique $watched]
set delays {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(r\\d+c\\d+)_delay\\d+\$" [$inst getName]]} continue
    if {[[$inst findITerm X] getNet] eq "NULL"} { lappend delays $inst }
}
global_route -start_incremental
set touched {}
set delayed 0
foreach iterm $watched {
    if {[[$iterm getInst] findITerm SCD] eq "NULL"} continue
    set hold [through_slack $iterm min fast]
    if {$hold >= $eco_hold_margin} continue
    set setup [through_slack $iterm max slow]
    set nearest ""
    foreach inst $delays {
        if {[dict exists $used [$inst getName]]} continue
        set reach [distance [centre $inst] [centre $iterm]]
        if {$reach <= $hold_reach && ($nearest eq "" || $reach < $nearest)} {
            set nearest $reach
            set delay $inst
        }
    }
    if {$nearest eq ""} { error "[pin_name $iterm] has hold $hold ns and no free delay cell within reach" }
    if {$setup < $sram_hold_setup_least} { error "[pin_name $iterm] has hold $hold ns but only $setup ns of setup" }
    dict set used [$delay getName] $delay
    set net [$iterm getNet]
    set late [output_net $delay]
    rewire [$delay findITerm A] $net
    rewire [$delay findITerm X] $late
    rewire $iterm $late
    incr delayed
    lappend changes [format "hold delay: %s before %s, %s um away, hold %.3f ns fast and setup %.3f ns slow before it" \
        [$delay getName] [pin_name $iterm] [microns $nearest] $hold $setup]
}
if {$delayed} {
    set violations [route_touched eco2_second]
    set rerouted [dict merge $rerouted $touched]
    time_routed $out/eco2_second
}

# CHECKS
# No cell may be added, removed, resized, moved or turned, and no antenna
# diode is added, so antenna faults are only reported.
set changed [cells_changed $start eco2]
set antennas [check_antennas -report_file $out/eco2_antenna.rpt]
check_placement -verbose
check_supplies
puts "eco2: $violations router violations, $antennas antenna violations, $changed cells changed,\
    [dict size $rerouted] nets rerouted, [dict size $used] spares used"

time_routed $out/eco2
report_design_area
report_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
foreach iterm $watched {
    puts [format "eco2: %s setup %.3f ns slow, hold %.3f ns fast" [pin_name $iterm] \
        [through_slack $iterm max slow] [through_slack $iterm min fast]]
}

set short {}
foreach row [scene_slacks] {
    lassign $row scene check worst
    if {$worst < 0} { lappend short [format "%s %s %.3f ns" $scene $check $worst] }
}
set end_rule_misses [rule_misses]
puts "eco2: $end_rule_misses slew, capacitance and fanout violations, $start_rule_misses at the start"

# RESULTS
write_summary $out/eco2.summary $violations
set summary [open $out/eco2.summary a]
puts $summary "antenna_violations $antennas"
puts $summary "cells_changed $changed"
puts $summary "nets_rerouted [dict size $rerouted]"
puts $summary "spares_used [dict size $used]"
close $summary
if {$violations || $antennas || $changed || [llength $short] || $end_rule_misses > $start_rule_misses} {
    error "eco2: $violations router violations, $antennas antenna violations, $changed cells changed,\
        [llength $short] scenes with negative slack [join $short {, }], $end_rule_misses rule violations"
}

# The used spares keep their names and are listed for the project's checks,
# which count them as function from here on. All spares must still be there.
set file [open $out/used_spares.txt w]
foreach name [lsort -dictionary [dict keys $used]] {
    puts $file $name
}
close $file
file copy -force $spare_list $out/spares.txt
check_provisions 1

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $out/final_pg.v

foreach entry $plan {
    lassign $entry inst role
    puts "eco2: [$inst getName] [[$inst getMaster] getName]: $role"
}
foreach change $changes { puts "eco2: $change" }
