source flow/load.tcl
load_stage $out/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 is left to signals over the standard cells, where a strap would only
# block the rail vias below it.
set core [$block getCoreArea]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $bar_width -spacings $bar_spacing \
    -core_offsets $bar_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
    -offset [expr {$top1_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
    -offset [expr {$top2_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them over
# the whole macro and join the TopMetal1 straps above.
define_pdn_grid -macro -name sram -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# SUPPLY TAPS
# Supply enters at three points per rail on the north edge and three on the
# south. Each tap is a TopMetal2 stub from its own bar out to the die edge,
# where the chip's straps land. It sits over its own rail's TopMetal1 strap
# nearest to one sixth, one half or five sixths of the core width, so that
# its current runs straight down that strap. The stub of the inner bar
# crosses the outer bar through a cut, and a TopMetal1 bridge under the cut
# keeps the outer bar whole. The inner rail's straps end at their own bar,
# 3 um short of the bridge, and every such clearance is checked here.
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set half [expr {round($tap_size * $dbu / 2)}]
set clearance [expr {round($tap_clearance * $dbu)}]
set top1_clearance [$top1 getSpacing]
set bar [expr {round($bar_width * $dbu)}]

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

proc on_layer {box layer} {
    if {![$box isVia]} { return [expr {[$box getTechLayer] eq $layer}] }
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}
}

# Shapes of a net on a layer that reach into a box, vias included.
proc shapes_in {net layer x1 y1 x2 y2} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[on_layer $box $layer] && [overlaps $box $x1 $y1 $x2 $y2]} { lappend found $box }
        }
    }
    return $found
}

proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

proc microns {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value } }

# Bars and straps
set top [$core yMax]
set bottom [$core yMin]
set nets {}
set bars {}
set straps {}
set taps {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    dict set nets $name $net
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $top2} continue
            if {[$wire yMin] >= $top} { dict lappend bars $name,north $wire }
            if {[$wire yMax] <= $bottom} { dict lappend bars $name,south $wire }
        }
    }
    foreach edge {north south} {
        if {![dict exists $bars $name,$edge] || [llength [dict get $bars $name,$edge]] != 1} {
            error "$name has no single TopMetal2 bar on the $edge edge"
        }
        set wire [lindex [dict get $bars $name,$edge] 0]
        dict set bars $name,$edge [list [$wire yMin] [$wire yMax] [$wire getSWire]]
    }
    set lowest [lindex [dict get $bars $name,south] 1]
    set highest [lindex [dict get $bars $name,north] 0]
    set centres {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $top1 || [$wire getWireShapeType] ne "STRIPE"} continue
            if {[$wire yMin] > $lowest || [$wire yMax] < $highest} continue
            lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
    }
    if {![llength $centres]} { error "$name has no TopMetal1 strap from its south bar to its north bar" }
    dict set straps $name $centres
}
set outer [expr {[lindex [dict get $bars VDD,north] 0] > [lindex [dict get $bars VSS,north] 0] ? "VDD" : "VSS"}]
set inner [expr {$outer eq "VDD" ? "VSS" : "VDD"}]

# Tap positions
for {set tap 0} {$tap < $taps_per_edge} {incr tap} {
    set nominal [expr {[$core xMin] + round((2 * $tap + 1) * [$core dx] / (2.0 * $taps_per_edge))}]
    foreach name {VDD VSS} {
        set best ""
        foreach x [dict get $straps $name] {
            if {$best eq "" || abs($x - $nominal) < abs($best - $nominal)} { set best $x }
        }
        dict lappend taps $name $best
    }
    set apart [expr {abs([lindex [dict get $taps VDD] end] - [lindex [dict get $taps VSS] end])}]
    if {$apart < 2 * ($half + $clearance)} {
        error "the VDD and VSS taps near x [um $nominal] are only [um $apart] um apart"
    }
}

# Cuts and bridges
# Each cut leaves the tap's own clearance on both sides of the inner stub. The
# bridge runs one bar width past each end of the cut, where a via of the
# grid's own TopMetal1 to TopMetal2 kind joins it to the bar.
set bridge_via ""
foreach swire [[dict get $nets $outer] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} continue
        if {[$via getBottomLayer] eq $top1 && [$via getTopLayer] eq $top2 && [$box getDX] == $bar && [$box getDY] == $bar} {
            set bridge_via $via
        }
    }
}
if {$bridge_via eq ""} { error "$outer has no TopMetal1 to TopMetal2 via as wide as its bar" }
foreach edge {north south} {
    lassign [dict get $bars $outer,$edge] band_low band_high
    foreach x [dict get $taps $inner] {
        set cut_low [expr {$x - $half - $clearance}]
        set cut_high [expr {$x + $half + $clearance}]
        set pieces [shapes_in [dict get $nets $outer] $top2 $cut_low $band_low $cut_high $band_high]
        if {[llength $pieces] != 1 || [[lindex $pieces 0] isVia]
                || [[lindex $pieces 0] yMin] != $band_low || [[lindex $pieces 0] yMax] != $band_high} {
            error "the $edge cut at x [um $x] meets [llength $pieces] $outer shapes on TopMetal2, not one piece of the bar"
        }
        set piece [lindex $pieces 0]
        set swire [$piece getSWire]
        set shape [$piece getWireShapeType]
        set from [$piece xMin]
        set to [$piece xMax]
        if {$from > $cut_low - $bar || $to < $cut_high + $bar} {
            error "the $edge cut at x [um $x] leaves no room for the bridge vias"
        }
        odb::dbSBox_destroy $piece
        odb::dbSBox_create $swire $top2 $from $band_low $cut_low $band_high $shape
        odb::dbSBox_create $swire $top2 $cut_high $band_low $to $band_high $shape

        set bridge_low [expr {$cut_low - $bar}]
        set bridge_high [expr {$cut_high + $bar}]
        set crossing [shapes_in [dict get $nets $inner] $top1 \
            [expr {$bridge_low - $top1_clearance}] [expr {$band_low - $top1_clearance}] \
            [expr {$bridge_high + $top1_clearance}] [expr {$band_high + $top1_clearance}]]
        if {[llength $crossing]} {
            error "the $edge bridge at x [um $x] comes too near $inner at [microns [lindex $crossing 0]] on TopMetal1"
        }
        odb::dbSBox_create $swire $top1 $bridge_low $band_low $bridge_high $band_high $shape
        foreach via_x [list [expr {$cut_low - $bar / 2}] [expr {$cut_high + $bar / 2}]] {
            odb::dbSBox_create $swire $bridge_via $via_x [expr {($band_low + $band_high) / 2}] $shape
        }
    }
}

# Stubs and pins
foreach name {VDD VSS} type {POWER GROUND} {
    set net [dict get $nets $name]
    set other [dict get $nets [expr {$name eq "VDD" ? "VSS" : "VDD"}]]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    foreach edge {north south} {
        lassign [dict get $bars $name,$edge] own_low own_high swire
        if {$edge eq "north"} {
            lassign [list $own_high [$die yMax] $own_low [$die yMax]] stub_low stub_high pin_low pin_high
        } else {
            lassign [list [$die yMin] $own_low [$die yMin] $own_high] stub_low stub_high pin_low pin_high
        }
        foreach x [dict get $taps $name] {
            set low [expr {$x - $half}]
            set high [expr {$x + $half}]
            set near [shapes_in $other $top2 [expr {$low - $clearance}] $pin_low [expr {$high + $clearance}] $pin_high]
            if {[llength $near]} {
                error "[$other getName] has TopMetal2 at [microns [lindex $near 0]] beside the $name tap at x [um $x] on the $edge edge"
            }
            odb::dbSBox_create $swire $top2 $low $stub_low $high $stub_high IOWIRE
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $top2 $low $pin_low $high $pin_high
            $pin setPlacementStatus FIRM
            puts "supply tap $name $edge x [um $x] y [um $pin_low] to [um $pin_high]"
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_stage 3_pdn
