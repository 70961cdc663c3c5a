source flow/load.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog build/synth/ddma_sep.v
link_design ddma_sep
read_sdc $sdc
set_thread_count $threads

# METAL REVISION
# Synthesis kept both ties of every revision bit. They and their nets are
# held from here on, so that no repair merges, buffers or removes them.
set revision_cells [get_cells *$revision_instance.u_*]
set_dont_touch $revision_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_cells -filter "direction == output"]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# AREA ESTIMATE
# Scan flops are counted at their own size, and the tree, repair and the
# delay cells on SRAM inputs are added, so the outline holds at the end.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        if {[$master getName] ne $sram_master} { error "unexpected block [$master getName]" }
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 20} { error "expected 20 SRAMs, found [llength $macros]" }
set final_cells [expr {$cell_area * $tree_and_repair + $hold_cell_area}]

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set core_site $found }
}
set row_height [um [$core_site getHeight]]
set site_width [um [$core_site getWidth]]

# FROZEN OUTLINE
# The netlist must still fit the outline at the planned utilization, or the
# outline is no longer the one that the design was frozen with.
lassign $core_area x0 y0 x1 y1
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
foreach {value step} [list $x0 $site_width $core_width $site_width $y0 $row_height $core_height $row_height] {
    if {abs($value / $step - round($value / $step)) > 1e-6} { error "core edge $value is off the $step um grid" }
}
set estimate [expr {($final_cells + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2 (final %.0f), macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $final_cells $macro_area $core_width $core_height [expr {100 * $estimate}]]
if {$estimate > $utilization + $utilization_tolerance || $estimate < $utilization_floor} {
    error [format "estimated utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $estimate}] \
        [expr {100 * $utilization_floor}] [expr {100 * ($utilization + $utilization_tolerance)}]]
}

initialize_floorplan -site $site -die_area $die_area -core_area $core_area

# TRACKS
# The cells' grid is 0.48 um across and 0.42 um up on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM ROLES
# The SRAMs share one master, so each is told by what it connects to: a
# spectrum SRAM is written from din_data, and the score pair is the nearer
# pair to hrdata. Nothing here depends on instance names.
proc driver_inputs {net} {
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} { lappend inputs $input }
        }
    }
    return $inputs
}

proc fanin_ports {iterms depth} {
    set ports {}
    set seen {}
    set front $iterms
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach iterm $front {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
            lappend next {*}[driver_inputs $net]
        }
        set front $next
    }
    return $ports
}

proc pins_of {inst pattern} {
    lmap iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set iterm
    }
}

set spectrum [dict create]
set others {}
foreach inst $macros {
    set receivers {}
    foreach port [fanin_ports [pins_of $inst A_DIN*] 6] {
        if {[regexp {^din_data\[(\d+)\]$} $port -> bit]} { lappend receivers [expr {$bit / 32}] }
    }
    set receivers [lsort -unique $receivers]
    if {[llength $receivers] == 1} {
        dict lappend spectrum [lindex $receivers 0] $inst
    } elseif {[llength $receivers] == 0} {
        lappend others $inst
    } else {
        error "[$inst getName] is written from receivers $receivers"
    }
}
if {[dict size $spectrum] != 8 || [llength $others] != 4} {
    error "found [dict size $spectrum] receivers and [llength $others] other SRAMs"
}

# Names only order the two SRAMs of a pair, with numbers counted as numbers.
proc by_name {insts} {
    set named [lmap inst $insts { list [$inst getName] $inst }]
    lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}

# The score pair is read back over AHB, so a backward walk from hrdata meets it
# first. The output pair is not reached from there at all.
set hrdata_nets [lmap bterm [$block getBTerms] {
    if {![string match hrdata* [$bterm getName]]} continue
    $bterm getNet
}]
set front {}
foreach net $hrdata_nets { lappend front {*}[driver_inputs $net] }
set reached {}
set seen {}
for {set level 0} {$level < 200 && [llength $reached] < 2 && [llength $front]} {incr level} {
    set next {}
    foreach iterm $front {
        set net [$iterm getNet]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach source [$net getITerms] {
            if {[$source getIoType] ne "OUTPUT"} continue
            set inst [$source getInst]
            if {$inst in $others && $inst ni $reached} { lappend reached $inst }
        }
        lappend next {*}[driver_inputs $net]
    }
    set front $next
}
if {[llength $reached] != 2} { error "could not tell the score pair from the output pair" }
set score_pair [by_name $reached]
set output_pair [by_name [lmap inst $others { if {$inst in $reached} continue; set inst }]]

# SRAM PLACEMENT
# Channel k, counted from the south, serves receivers 2k and 2k+1. Its lower
# row is flipped (FS) and its upper row upright (N), so all pins face the
# channel. Back-to-back rows of neighbouring pairs are kept apart by back_gap.
set sram_width [um [[[lindex $macros 0] getMaster] getWidth]]
set sram_height [um [[[lindex $macros 0] getMaster] getHeight]]
set channel [expr {($core_height - 8 * $sram_height - 3 * $back_gap) / 4.0}]
set channel [expr {floor($channel / $row_height) * $row_height}]
if {$channel < $channel_least} { error "spectrum channels of $channel um are below $channel_least um" }
set pair_pitch [expr {2 * $sram_height + $channel + $back_gap}]
set stack_base [expr {$y0 + ($core_height - 4 * $pair_pitch + $back_gap) / 2.0}]

proc place_sram {inst x y orientation} {
    # manufacturing grid
    set x [expr {round($x / 0.005) * 0.005}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

set channels {}
for {set k 0} {$k < 4} {incr k} {
    set lower_y [expr {$stack_base + $k * $pair_pitch}]
    set upper_y [expr {$lower_y + $sram_height + $channel}]
    lappend channels [list [expr {$lower_y + $sram_height}] $upper_y]
    foreach column {0 1} {
        set receiver [expr {2 * $k + $column}]
        set pair [by_name [dict get $spectrum $receiver]]
        if {[llength $pair] != 2} { error "receiver $receiver has [llength $pair] SRAMs" }
        set x [expr {$x0 + $column * ($sram_width + $column_gap)}]
        place_sram [lindex $pair 0] $x $upper_y R0
        place_sram [lindex $pair 1] $x $lower_y MX
    }
}
set spectrum_east [expr {$x0 + 2 * $sram_width + $column_gap}]

# Score pair side by side on the north edge of the east half, with room for
# the AHB slave, the TAP and BIST between them.
set score_centre [expr {$x0 + 0.75 * $core_width}]
set score_y [expr {$y1 - $sram_height}]
place_sram [lindex $score_pair 0] [expr {$score_centre - $score_gap / 2.0 - $sram_width}] $score_y R0
place_sram [lindex $score_pair 1] [expr {$score_centre + $score_gap / 2.0}] $score_y R0

# Output pair side by side on the south edge, short of the east edge, with
# the output builder between them and the east pins.
set output_x [expr {$x1 - $output_gap - 2 * $sram_width - $column_gap}]
place_sram [lindex $output_pair 0] $output_x $y0 MX
place_sram [lindex $output_pair 1] [expr {$output_x + $sram_width + $column_gap}] $y0 MX

# KEEP-OUTS
proc block_region {x1 y1 x2 y2} {
    odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
        [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_least

# The narrow strips between macros that face away from each other can't hold
# useful logic, so they are closed.
for {set k 0} {$k < 3} {incr k} {
    set bottom [expr {[lindex $channels $k 1] + $sram_height}]
    block_region $x0 $bottom $spectrum_east [expr {$bottom + $back_gap}]
}
set gap_x [expr {$x0 + $sram_width}]
foreach span $channels {
    lassign $span bottom top
    block_region $gap_x [expr {$bottom - $sram_height}] [expr {$gap_x + $column_gap}] $bottom
    block_region $gap_x $top [expr {$gap_x + $column_gap}] [expr {$top + $sram_height}]
}
block_region [expr {$output_x + $sram_width}] $y0 \
    [expr {$output_x + $sram_width + $column_gap}] [expr {$y0 + $sram_height}]

# Both SRAM columns bring their pins down to the channel, and the wires into
# them crowd Metal2 and Metal4 near the gap between the columns. Cells there
# are held to a lower density to leave those layers room.
foreach span $channels {
    lassign $span bottom top
    create_blockage -region [list [expr {$gap_x - $gap_relief}] $bottom \
        [expr {$gap_x + $column_gap + $gap_relief}] $top] -max_density $gap_relief_density
}

# PINS
# The chip holds release 1.0's abstract, so every later release keeps its pin
# shapes, read back from the committed abstract. Without one, the pins are
# placed from the data flow: each receiver's bits beside its channel on the
# west edge, the output stream east and the rest north.
set_routing_layers -signal $signal_layers
if {$pin_reference ne ""} {
    set placed 0
    set lef [open $pin_reference]
    foreach line [split [read $lef] \n] {
        set words [string trim [string map {; ""} $line]]
        switch -- [lindex $words 0] {
            PIN { set pin [lindex $words 1]; set layer "" }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {![info exists pin] || $pin in {VDD VSS} || $layer eq ""} continue
                lassign [lrange $words 1 4] llx lly urx ury
                place_pin -pin_name $pin -layer $layer -location [list [expr {($llx + $urx) / 2.0}] \
                    [expr {($lly + $ury) / 2.0}]] -pin_size [list [expr {$urx - $llx}] [expr {$ury - $lly}]]
                incr placed
            }
            END { if {[info exists pin] && [lindex $words 1] eq $pin} { unset pin } }
        }
    }
    close $lef
    set signal_pins [llength [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }]]
    if {$placed != $signal_pins} { error "$pin_reference places $placed of $signal_pins pins" }
    puts "pins: $placed placed as in $pin_reference"
} else {
    for {set k 0} {$k < 4} {incr k} {
        lassign [lindex $channels $k] bottom top
        set bits {}
        for {set bit [expr {64 * $k}]} {$bit < 64 * ($k + 1)} {incr bit} { lappend bits "din_data\[$bit\]" }
        if {$k == 1} { lappend bits din_valid din_first }
        set_io_pin_constraint -pin_names $bits -region left:[expr {$bottom + 5}]-[expr {$top - 5}]
    }

    set candidate_pins [lmap bterm [$block getBTerms] {
        if {![string match dout_* [$bterm getName]]} continue
        $bterm getName
    }]
    set_io_pin_constraint -pin_names $candidate_pins -region right:[expr {$y0 + 10}]-[expr {$y0 + 2 * $sram_height}]

    set north_pins [lmap bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(din_|dout_)} $name] || [$bterm getSigType] in {POWER GROUND}} continue
        set name
    }]
    set north_half [expr {$score_gap / 2.0 + 0.5 * $sram_width}]
    set_io_pin_constraint -pin_names $north_pins \
        -region top:[expr {$score_centre - $north_half}]-[expr {$score_centre + $north_half}]

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

save_stage 1_floorplan
