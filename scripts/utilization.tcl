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

# Fill and decap cells are spacers and take no part in the figure.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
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
    } else {
        set cell_area [expr {$cell_area + $size}]
        incr cells
    }
}

puts [format "utilization core_um2 %.1f cells %d cell_um2 %.1f macros %d macro_um2 %.1f unplaced %d" \
    [area [$block getCoreArea]] $cells $cell_area $macros $macro_area $unplaced]
