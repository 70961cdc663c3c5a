source flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $out/final.def

# The supply grid would cover the picture, so its wires are dropped from this
# copy of the layout.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -width 640 $out/layout.png
