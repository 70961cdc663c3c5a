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
# Supply enters only at three points per rail on each of the TopMetal2 bars
# along the north and south core edges, so only those become pins.
set top [$core yMax]
set bottom [$core yMin]
foreach name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $name]
    set bars {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            if {[$wire yMin] >= $top || [$wire yMax] <= $bottom} { lappend bars $wire }
        }
    }
    if {[llength $bars] != 2} { error "$name has [llength $bars] TopMetal2 bars outside the core" }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    set half [expr {round($tap_size * $dbu / 2)}]
    foreach bar $bars {
        set centre_y [expr {([$bar yMin] + [$bar yMax]) / 2}]
        for {set tap 0} {$tap < $taps_per_edge} {incr tap} {
            set centre_x [expr {[$core xMin] + round((2 * $tap + 1) * [$core dx] / (2.0 * $taps_per_edge))}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] \
                [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
                [expr {$centre_x + $half}] [expr {$centre_y + $half}]
            $pin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_stage 3_pdn
