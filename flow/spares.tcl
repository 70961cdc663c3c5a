# SPARE CELLS
# Clusters on a regular grid over the standard-cell area, and delay cells and
# buffers in front of every SRAM's pin edge. Every input is tied and every
# output open. Gates and ties are held from here on, flops once the clock
# tree is built, because a held flop stops the tree builder.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# KEEP-OUTS
# Macro boxes with their halo and the hard placement blockages. In front of
# each SRAM's pin edge lies a zone that only takes delay cells and buffers.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend pins [expr {([$pin xMin] + [$pin xMax]) / 2.0}] [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    }
    set xs [lmap {x y} $pins { set x }]
    set ys [lmap {x y} $pins { set y }]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set distances [dict create \
        south [expr {$mean_y - [$box yMin]}] north [expr {[$box yMax] - $mean_y}] \
        west [expr {$mean_x - [$box xMin]}] east [expr {[$box xMax] - $mean_x}]]
    lindex [lsort -real -stride 2 -index 1 $distances] 0
}

set keepouts {}
set zones {}
set halo $macro_halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set near [expr {$halo}]
    set far [expr {$halo + $spare_zone_depth}]
    switch [pin_edge $inst] {
        south { set zone [list $x0 [expr {$y0 - $far}] $x1 [expr {$y0 - $near}]] }
        north { set zone [list $x0 [expr {$y1 + $near}] $x1 [expr {$y1 + $far}]] }
        west  { set zone [list [expr {$x0 - $far}] $y0 [expr {$x0 - $near}] $y1] }
        east  { set zone [list [expr {$x1 + $near}] $y0 [expr {$x1 + $far}] $y1] }
    }
    lappend zones $zone
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# A point is free when a cluster of this half size around it misses every
# keep-out and zone and stays inside the core.
set cluster_half 12.0
proc is_free {x y} {
    set m $::cluster_half
    if {$x - $m < $::core_x0 || $x + $m > $::core_x1 || $y - $m < $::core_y0 || $y + $m > $::core_y1} { return 0 }
    foreach box [concat $::keepouts $::zones] {
        lassign $box x0 y0 x1 y1
        if {$x + $m > $x0 && $x - $m < $x1 && $y + $m > $y0 && $y - $m < $y1} { return 0 }
    }
    return 1
}

# The nearest free point on a 4 um lattice, searched ring by ring.
proc nearest_free {x y} {
    if {[is_free $x $y]} { return [list $x $y] }
    set step 4.0
    for {set ring 1} {$ring < 100} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {![is_free $px $py]} continue
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$best eq "" || $distance < [lindex $best 2]} { set best [list $px $py $distance] }
            }
        }
        if {$best ne ""} { return [lrange $best 0 1] }
    }
    error "spares: no free point near $x $y"
}

# GRID
# A cluster serves the rectangle around it, so a pitch of the reach times
# the square root of two keeps every corner within the reach.
set pitch_limit [expr {$spare_reach * sqrt(2.0)}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch_limit))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch_limit))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set sites {}
set moved 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
        set site [nearest_free $x $y]
        if {$site ne [list $x $y]} { incr moved }
        lappend sites [format "r%02dc%02d" $row $column] $site $spare_cluster
    }
}
puts [format "spares: %d by %d clusters at %.1f x %.1f um, %d moved out of keep-outs and SRAM zones" \
    $columns $rows $pitch_x $pitch_y $moved]

set index 0
foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    lappend sites [format "s%02d" $index] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $spare_sram_zone
    incr index
}

# CELLS
# The cells of a cluster are set down in a block of short rows around its
# point, and detailed placement finds each a legal site nearby.
set spares {}
proc tie {cluster side} {
    upvar #0 tie_state state
    set key $cluster,$side
    if {![info exists state($key)] || [lindex $state($key) 1] >= $::spare_tie_fanout} {
        set count [expr {[info exists state(count,$key)] ? $state(count,$key) : 0}]
        set state(count,$key) [expr {$count + 1}]
        set master [dict get {high sg13g2_tiehi low sg13g2_tielo} $side]
        set name $::spare_prefix${cluster}_tie${side}$count
        set inst [place_spare $name $master]
        set net [odb::dbNet_create $::block ${name}_out]
        [lindex [$inst getITerms] [output_index $inst]] connect $net
        set state($key) [list $net 0]
    }
    lassign $state($key) net loads
    set state($key) [list $net [expr {$loads + 1}]]
    return $net
}

proc output_index {inst} {
    set index 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $index }
        incr index
    }
    error "[$inst getName] has no output"
}

proc place_spare {name master} {
    set master_cell [[ord::get_db] findMaster $master]
    if {$master_cell eq "NULL"} { error "spares: no master $master" }
    set inst [odb::dbInst_create $::block $master_cell $name]
    set width [um [$master_cell getWidth]]
    if {$::cursor_x + $width > $::block_x0 + 2 * $::cluster_half} {
        set ::cursor_x $::block_x0
        set ::cursor_y [expr {$::cursor_y + [um [$master_cell getHeight]]}]
    }
    $inst setLocation [dbu $::cursor_x] [dbu $::cursor_y]
    $inst setPlacementStatus PLACED
    set ::cursor_x [expr {$::cursor_x + $width}]
    lappend ::spares $inst
    return $inst
}

foreach {cluster site mix} $sites {
    lassign $site x y
    set block_x0 [expr {$x - $cluster_half}]
    set cursor_x $block_x0
    set cursor_y [expr {$y - $cluster_half / 2}]
    foreach {kind master count} $mix {
        for {set n 0} {$n < $count} {incr n} {
            set inst [place_spare $spare_prefix${cluster}_$kind$n $master]
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
                set side [expr {[[$iterm getMTerm] getName] in $spare_high_pins ? "high" : "low"}]
                $iterm connect [tie $cluster $side]
            }
        }
    }
}

# HOLD
foreach inst $spares {
    if {[spare_is_flop [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    if {[string match *_tie* [$inst getName]]} { [[lindex [$inst getITerms] [output_index $inst]] getNet] setDoNotTouch 1 }
}

# REVISION TIES
# The free tie of each revision bit is set beside the connected one, so that
# a metal change moves one short wire.
dict for {bit sides} [revision_pairs] {
    set high [dict get $sides high]
    set low [dict get $sides low]
    if {[lindex [tie_loads $high] 1]} { set used $high; set free $low } else { set used $low; set free $high }
    lassign [$used getLocation] x y
    $free setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $free setPlacementStatus PLACED
}

# LIST
set list_file [open $out/spares.txt w]
set kinds {}
set area 0.0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spares] {
    set master [$inst getMaster]
    puts $list_file "[$inst getName] [$master getName]"
    dict incr kinds [$master getName]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $list_file

puts [format "spares: %d cells, %.0f um2" [llength $spares] $area]
dict for {master count} $kinds { puts "spares: $count $master" }
