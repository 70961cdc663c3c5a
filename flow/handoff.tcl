source flow/settings.tcl
set out $::env(HANDOFF_OUT)
set modes {func shift bist}

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $::env(FLOW_OUT)/final.odb
set_thread_count $::env(HANDOFF_THREADS)

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, so the
# chip routes nothing across it. The supply pins are the grid's taps.
write_abstract_lef -bloat_occupied_layers $out/ddma_sep.lef

# SUPPLY CHANNELS
# The chip's straps reach each supply pin from the nearest edge of the
# outline, so the obstruction of the pin's layer leaves out a channel from the
# pin to that edge, wider than the pin by the tap clearance on each side. The
# grid stage keeps the other rail's metal out of these channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clearance [expr {round($tap_clearance * $dbu)}]
set channels {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            set gaps [list west [expr {$x1 - [$die xMin]}] east [expr {[$die xMax] - $x2}] \
                south [expr {$y1 - [$die yMin]}] north [expr {[$die yMax] - $y2}]]
            switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
                north { set channel [list [expr {$x1 - $clearance}] $y1 [expr {$x2 + $clearance}] [$die yMax]] }
                south { set channel [list [expr {$x1 - $clearance}] [$die yMin] [expr {$x2 + $clearance}] $y2] }
                east { set channel [list $x1 [expr {$y1 - $clearance}] [$die xMax] [expr {$y2 + $clearance}]] }
                west { set channel [list [$die xMin] [expr {$y1 - $clearance}] $x2 [expr {$y2 + $clearance}]] }
            }
            lassign $channel x1 y1 x2 y2
            dict lappend channels [[$box getTechLayer] getName] [list [expr {max($x1, [$die xMin])}] \
                [expr {max($y1, [$die yMin])}] [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]]
        }
    }
}

proc microns {value} {
    string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .
}

# Rectangles that cover the outline less the channels, one column at a time
# between the channels' sides. Neighbouring columns with the same free spans
# are joined.
proc outline_less {channels} {
    set xs [list [$::die xMin] [$::die xMax]]
    foreach channel $channels { lappend xs [lindex $channel 0] [lindex $channel 2] }
    set xs [lsort -integer -unique $xs]
    set columns {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set covered {}
        foreach channel $channels {
            lassign $channel x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} { lappend covered [list $y1 $y2] }
        }
        set free {}
        set y [$::die yMin]
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span y1 y2
            if {$y1 > $y} { lappend free [list $y $y1] }
            set y [expr {max($y, $y2)}]
        }
        if {$y < [$::die yMax]} { lappend free [list $y [$::die yMax]] }
        if {[llength $columns] && [lindex $columns end 2] eq $free} {
            lset columns end 1 $right
        } else {
            lappend columns [list $left $right $free]
        }
    }
    set rects {}
    foreach column $columns {
        lassign $column left right free
        foreach span $free { lappend rects [list $left [lindex $span 0] $right [lindex $span 1]] }
    }
    return $rects
}

set file [open $out/ddma_sep.lef]
set text [read $file]
close $file

# The abstract is committed, so its first line names this script instead of
# the writer's build.
set text [regsub {^# [^\n]*\n} $text "# Written by flow/handoff.tcl (make handoff) from the routed layout\n"]

# Obstructions around the channels
set whole "     RECT  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;\n"
dict for {layer boxes} $channels {
    set blocked "\n    LAYER $layer ;\n$whole"
    set at [string first $blocked $text]
    if {$at < 0 || $at != [string last $blocked $text]} {
        error "the abstract does not block $layer with exactly one rectangle over the outline"
    }
    set rects [lmap rect [outline_less $boxes] { format "     RECT  %s ;" [join [lmap value $rect { microns $value }]] }]
    set text [string replace $text $at [expr {$at + [string length $blocked] - 1}] \
        "\n    LAYER $layer ;\n[join $rects \n]\n"]
    puts "abstract: $layer blocked by [llength $rects] rectangles around [llength $boxes] supply channels"
}

set file [open $out/ddma_sep.lef w]
puts -nonewline $file $text
close $file

# Ports for the read-back check
set ports [open $out/work/ports.txt w]
foreach bterm [[ord::get_db_block] getBTerms] {
    puts $ports "[$bterm getName] [$bterm getSigType]"
}
close $ports

# PARASITICS
# This nominal extraction is the typical corner's SPEF. Make scales its
# capacitance for the slow and fast corners.
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/ddma_sep_typ_1p20V_25C.spef

# CONSTRAINTS
# Each mode is read at both corners, as in sign-off, so that the port delays
# are written against the register nearest the mean clock arrival of this
# layout.
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
read_spef $out/ddma_sep_typ_1p20V_25C.spef
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode constraints/ddma_sep_$mode.sdc
}

# The writer names the slow library in every set_driving_cell, which would
# hold at the fast corner too, so the name is taken out again.
foreach mode $modes {
    write_sdc -mode $mode $out/ddma_sep_$mode.sdc
    set file [open $out/ddma_sep_$mode.sdc]
    set text [read $file]
    close $file
    set file [open $out/ddma_sep_$mode.sdc w]
    puts -nonewline $file [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
    close $file
}

# Clock note
set note [open $out/ddma_sep_clocks.txt w]
foreach mode $modes {
    set_mode $mode
    with_output_to_variable clocks { report_clock_properties }
    puts $note "mode $mode\n$clocks"
}
close $note
