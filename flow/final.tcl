source flow/load.tcl
set ::clock_tree_built 1
load_stage $out/8_eco.odb all

global_connect
check_supplies
check_placement -verbose

# HAND-OFF
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $out/final_pg.v
