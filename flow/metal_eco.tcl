# CELL STATE
# Every cell, fill included, must keep its master, site and orientation
# through a metal-only change.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc cells_changed {start prefix} {
    set now [cell_state]
    set changed 0
    dict for {name state} $start {
        if {![dict exists $now $name]} {
            puts "$prefix: $name was removed"
            incr changed
        } elseif {[dict get $now $name] ne $state} {
            puts "$prefix: $name changed from $state to [dict get $now $name]"
            incr changed
        }
    }
    foreach name [dict keys $now] {
        if {![dict exists $start $name]} {
            puts "$prefix: $name was added"
            incr changed
        }
    }
    return $changed
}

proc rule_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}
}

# GEOMETRY AND NAMES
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

# REWIRING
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

# SCAN
# The first scan flop upstream of a scan input. Hold buffers on a hop are
# passed over.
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

# REVISION BITS
# The version values are read from an RTL patch. Each bit that changes moves
# its loads from the net of the connected tie to the net of the other tie of
# its pair. Returns one line per moved bit.
proc raise_revision {rtl_patch stage} {
    set file [open $rtl_patch]
    set targets {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\+\s*parameter logic \[\d+:0\] (\w+) = \d+'h([0-9A-Fa-f]+)} $line -> parameter value]} {
            dict set targets $parameter [expr {"0x$value"}]
        }
    }
    close $file

    set moves {}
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
        puts [format "%s: %s goes from 0x%0*x to 0x%0*x" $stage $field $digits $old $digits $new]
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
            lappend moves "$field bit $index: [join $moved] moved from [$from_net getName] to [$to_net getName]"
        }
    }
    return $moves
}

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
