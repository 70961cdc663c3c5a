# SCAN STITCHING
# Chains are stitched by location after global placement. Each clock domain
# is cut into strips of equal flop count, and a chain runs south along the
# west half of its strip and back north along the east half, so that it both
# starts and ends near the scan pins on the north edge.

set block [ord::get_db_block]

proc db_insts {cells} {
    set insts {}
    foreach cell $cells { dict set insts [sta::sta_to_db_inst $cell] 1 }
    return $insts
}

proc is_scan_flop {inst} { expr {[$inst findITerm SCD] ne "NULL"} }

proc centre_x {inst} { expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2} }
proc centre_y {inst} { expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} }

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    }
    $q getNet
}

# A synchronizer's first stage is stitched together with the flop it feeds,
# so that no chain ends on it and its output feeds only its second stage.
set first_stages [db_insts [get_cells -hierarchical $first_stage_pattern]]

proc second_stage {inst} {
    set loads {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1 || ![is_scan_flop [lindex $loads 0]]} {
        error "synchronizer stage [$inst getName] does not feed exactly one scan flop"
    }
    lindex $loads 0
}

# Units of one or two flops, each {x y flops}.
proc scan_units {clock} {
    set flops {}
    foreach inst [dict keys [db_insts [all_registers -clock $clock -cells]]] {
        if {[is_scan_flop $inst]} { lappend flops $inst }
    }
    set taken {}
    set units {}
    foreach inst $flops {
        if {![dict exists $::first_stages $inst]} continue
        set second [second_stage $inst]
        dict set taken $inst 1
        dict set taken $second 1
        lappend units [list [centre_x $inst] [centre_y $inst] [list $inst $second]]
    }
    foreach inst $flops {
        if {[dict exists $taken $inst]} continue
        lappend units [list [centre_x $inst] [centre_y $inst] [list $inst]]
    }
    return $units
}

proc flop_count {units} {
    set count 0
    foreach unit $units { incr count [llength [lindex $unit 2]] }
    return $count
}

# Splits units, sorted by x, into so many strips of near equal flop count.
proc strips {units count} {
    set units [lsort -integer -index 0 $units]
    set total [flop_count $units]
    set strips {}
    set strip {}
    set done 0
    foreach unit $units {
        lappend strip $unit
        incr done [llength [lindex $unit 2]]
        if {$done * $count >= $total * ([llength $strips] + 1) && [llength $strips] < $count - 1} {
            lappend strips $strip
            set strip {}
        }
    }
    lappend strips $strip
    return $strips
}

proc chain_order {strip} {
    set strip [lsort -integer -index 0 $strip]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 $half-1]]
    set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set flops {}
    foreach unit [concat $down $up] { lappend flops {*}[lindex $unit 2] }
    return $flops
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Removes the cells that drove a net which nothing reads any more, such as the
# tied-off buffer on a scan output, and the tie cell behind it once unused.
proc drop_dead_logic {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} { return }
    }
    if {[llength [$net getBTerms]]} { return }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs { drop_dead_logic $input }
    }
}

# The scan output is gated by scan_mode, so it stays low in func and bist.
proc stitch {chain flops} {
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} { drop_dead_logic $old }
    set out [odb::dbNet_create [ord::get_db_block] "scan_out_net_$chain"]
    $port connect $out
    set gate [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [port_net scan_mode]
    [$gate findITerm X] connect $out
    set last [lindex $flops end]
    $gate setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $gate setPlacementStatus PLACED
}

set clk_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain ni $hclk_chains} { lappend clk_chains $chain }
}
foreach clock {clk hclk} chains [list $clk_chains $hclk_chains] {
    foreach chain $chains strip [strips [scan_units $clock] [llength $chains]] {
        set flops [chain_order $strip]
        stitch $chain $flops
        puts "scan: chain $chain on $clock, [llength $flops] flops"
    }
}

# Every scan flop must now be on a chain.
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SCD] getNet] eq "NULL"} {
        error "scan flop [$inst getName] is on no chain"
    }
}
