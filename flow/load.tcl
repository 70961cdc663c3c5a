source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

# Up to placement the slow corner of the functional mode is timed alone. From
# the clock tree on, the fast corner and the shift mode come in too, so that
# hold is repaired at both corners and on the scan paths, which the
# functional mode holds constant. Reports add the typical corner.
proc load_stage {database {scenes single}} {
    set corners [dict create single {} all {slow fast} reports {slow typ fast}]
    set corners [dict get $corners $scenes]
    foreach lib $::slow_libs { read_liberty $lib }
    foreach corner $corners {
        if {$corner ne "slow"} { foreach lib [set ::${corner}_libs] { read_liberty $lib } }
    }
    read_db $database
    if {[llength $corners]} {
        foreach mode [dict keys $::mode_sdc] {
            set_mode $mode
            foreach corner $corners {
                define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
            }
        }
        read_constraints
    } else {
        read_sdc $::sdc
    }
    source $::platform/setRC.tcl
    if {[llength $corners]} { spread_wire_rc }
    set_thread_count $::threads
}

# Sign-off reads the slow corner with 12% more wire capacitance than the kit's
# nominal rules and the fast corner with 12% less. Behind weak gates on long
# wires that is far more than 12% of a path, so the estimates of each scene
# are spread the same way.
proc spread_wire_rc {} {
    set file [open $::platform/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    foreach scene [get_scenes] {
        set name [$scene name]
        set factor [corner_factor $name]
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
                set_layer_rc -corner $name -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
            } elseif {[regexp {^set_wire_rc (-\S+) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
                set_wire_rc -corner $name $kind -resistance $r -capacitance [expr {$c * $factor}]
            }
        }
    }
}

proc corner_factor {scene} {
    if {[string match *_slow $scene]} { return [expr {1 + $::rc_spread}] }
    if {[string match *_typ $scene]} { return 1.0 }
    expr {1 - $::rc_spread}
}

proc read_constraints {} {
    dict for {mode file} $::mode_sdc { read_sdc -mode $mode $file }
    set_mode func
}

# Extracts the routed design and times each scene with the result, its
# capacitance spread as sign-off spreads it. The constraints are read again
# so that port delays follow the extracted clock tree.
proc time_routed {stem} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $stem.spef
    foreach scene [get_scenes] {
        set name [$scene name]
        set factor [corner_factor $name]
        exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $factor PF/" $stem.spef > $stem.$name.spef
        read_spef -corner $name $stem.$name.spef
        file delete $stem.$name.spef
    }
    read_constraints
}

proc save_stage {name} {
    check_provisions [expr {![string match {[123]_*} $name]}]
    write_db $::out/$name.odb
    write_def $::out/$name.def
}

# SPARES AND REVISION TIES
# Every stage ends by finding each revision pair and, from placement on,
# each spare of the list that the spare stage wrote. A missing or changed
# cell, or a bit whose net lost its tie or its dont_touch, stops the build.
proc revision_pairs {} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp "^(.*$::revision_instance)\\.u_(high|low)\$" $name -> bit side]} continue
        dict set pairs $bit $side $inst
    }
    return $pairs
}

proc tie_loads {inst} {
    set output [lindex [lmap iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set iterm
    }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} { return [list NULL 0] }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { incr loads }
    }
    list $net $loads
}

proc spare_is_flop {master} {
    expr {[[[ord::get_db] findMaster $master] findMTerm SCD] ne "NULL"}
}

proc check_provisions {with_spares} {
    set faults {}
    set pairs [revision_pairs]
    if {[dict size $pairs] != $::revision_bits} {
        lappend faults "[dict size $pairs] revision bits, expected $::revision_bits"
    }
    set values {}
    dict for {bit sides} $pairs {
        set connected {}
        foreach side {high low} master {sg13g2_tiehi sg13g2_tielo} {
            if {![dict exists $sides $side]} {
                lappend faults "$bit has no $side tie"
                continue
            }
            set inst [dict get $sides $side]
            if {[[$inst getMaster] getName] ne $master} { lappend faults "[$inst getName] is not $master" }
            if {![$inst isDoNotTouch]} { lappend faults "[$inst getName] is not dont_touch" }
            lassign [tie_loads $inst] net loads
            if {$net ne "NULL" && ![$net isDoNotTouch]} { lappend faults "net [$net getName] is not dont_touch" }
            if {$loads} { lappend connected $side }
        }
        if {[llength $connected] != 1} {
            lappend faults "$bit has [llength $connected] connected ties"
        } else {
            dict set values $bit $connected
        }
    }

    set spares 0
    if {$with_spares} {
        set list_file $::out/spares.txt
        if {![file exists $list_file]} { error "provisions: $list_file is missing" }
        set file [open $list_file]
        set listed {}
        foreach line [split [string trim [read $file]] \n] {
            lassign $line name master
            dict set listed $name $master
        }
        close $file
        set block [ord::get_db_block]
        dict for {name master} $listed {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend faults "spare $name is missing"
            } elseif {[[$inst getMaster] getName] ne $master} {
                lappend faults "spare $name is [[$inst getMaster] getName], listed as $master"
            } elseif {![$inst isDoNotTouch] && (![spare_is_flop $master] || [info exists ::clock_tree_built])} {
                lappend faults "spare $name is not dont_touch"
            }
        }
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string match $::spare_prefix* $name] && ![dict exists $listed $name]} {
                lappend faults "$name has the spare prefix but is not listed"
            }
        }
        set spares [dict size $listed]
    }

    foreach fault [lrange $faults 0 19] { puts "provisions: $fault" }
    if {[llength $faults]} { error "provisions: [llength $faults] faults" }
    set high [llength [lsearch -all [dict values $values] high]]
    puts "provisions: $::revision_bits revision pairs present, $high bits on the tie-high, $spares spares present"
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

# Worst and total negative slack of each scene, setup and hold, from the
# worst path of each endpoint.
proc scene_slacks {} {
    set found {}
    foreach scene [get_scenes] {
        foreach {side check} {max setup min hold} {
            set worst 1e9
            set total 0.0
            foreach path [find_timing_paths -scenes [$scene name] -path_delay $side -sort_by_slack \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                set total [expr {$total + $slack}]
            }
            if {$worst == 1e9} {
                set path [lindex [find_timing_paths -scenes [$scene name] -path_delay $side -sort_by_slack] 0]
                set worst [get_property $path slack]
            }
            lappend found [list [$scene name] $check $worst $total]
        }
    }
    return $found
}

proc report_slacks {} {
    foreach row [scene_slacks] {
        puts [format "slack %-11s %-5s worst %8.3f total %10.3f" {*}$row]
    }
}

# The figures that the flow check and the run table read: slack of each
# scene, router violations, utilization and cell count.
proc write_summary {file violations} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set out [open $file w]
    foreach row [scene_slacks] {
        lassign $row scene check worst total
        puts $out [format "slack %s %s %.4f %.4f" $scene $check $worst $total]
    }
    puts $out "router_violations $violations"
    puts $out "cells $cells"
    puts $out [format "utilization %.4f" [expr {$area / $core_area}]]
    close $out
}


# Arrival of a rising clock edge at a pin, midway between its early and late
# times, in one scene.
proc clock_arrival {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# The clock pins of the registers that capture an SRAM's read data.
proc read_register_clocks {macro} {
    set outputs [get_pins -of_objects $macro -filter "lib_pin_name =~ A_DOUT*"]
    set readers [get_cells -of_objects [get_fanout -from $outputs -endpoints_only -flat]]
    get_pins -of_objects $readers -filter "lib_pin_name == CLK"
}

# How far an SRAM's clock pin leads the mean of its read registers.
proc sram_lead {macro scene} {
    set own [clock_arrival [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"] $scene clk]
    set times [lmap pin [read_register_clocks $macro] { clock_arrival $pin $scene clk }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times] - $own}
}

# Worst slack at a pin over the scenes of one corner, setup (max) or hold
# (min).
proc pin_slack {pin side corner} {
    set worst 1e9
    foreach scene [get_scenes] {
        if {![string match *_$corner [$scene name]]} continue
        set path [lindex [find_timing_paths -to $pin -scenes [$scene name] -path_delay $side] 0]
        if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}

# SRAM data, address, enable and BIST inputs with less hold slack than the
# target at the fast corner, as {pin slack} pairs.
proc sram_hold_short {target} {
    set short {}
    foreach macro [get_cells -filter "ref_name == $::sram_master" *] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {A_CLK A_BIST_CLK A_DLY}} continue
            set hold [pin_slack $pin min fast]
            if {$hold < $target} { lappend short [list $pin $hold] }
        }
    }
    return $short
}
