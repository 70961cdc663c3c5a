source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc area {rect} {
    expr {double([$rect dx]) * [$rect dy] / ($::units * $::units)}
}

# An empty prefix would make every cell a spare.
if {![regexp {^[A-Za-z_]\w*$} $spare_prefix]} {
    error "utilization: spare_prefix '$spare_prefix' names no spare"
}

# A used spare is function and counts among the cells alone. The check has
# already held its list to the layout.
set used_names [dict create]
if {$::env(CHECK_USED_SPARES) ne ""} {
    set file [open $::env(CHECK_USED_SPARES)]
    foreach line [split [read $file] "\n"] {
        regsub {#.*} $line "" line
        foreach name $line {
            dict set used_names $name 1
        }
    }
    close $file
}

# Fill and decap cells are spacers and take no part in the figure. Unused
# spare cells are counted among the cells and again on their own.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set macros 0
set spares 0
set used_area 0.0
set used 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![$inst isPlaced]} { incr unplaced }
    if {$type eq "CORE_SPACER"} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + $size}]
        incr macros
        continue
    }
    set cell_area [expr {$cell_area + $size}]
    incr cells
    if {[dict exists $used_names [$inst getName]]} {
        set used_area [expr {$used_area + $size}]
        incr used
    } elseif {[string first $spare_prefix [$inst getName]] == 0} {
        set spare_area [expr {$spare_area + $size}]
        incr spares
    }
}

puts [format "utilization core_um2 %.1f cells %d cell_um2 %.1f macros %d macro_um2 %.1f unplaced %d spares %d spare_um2 %.1f used %d used_um2 %.1f" \
    [area [$block getCoreArea]] $cells $cell_area $macros $macro_area $unplaced $spares $spare_area $used $used_area]
