source flow/load.tcl
load_stage $out/3_pdn.odb

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $seed

# SCAN
source flow/scan_stitch.tcl

# SPARES
source flow/spares.tcl

# REPAIR
# Case analysis holds scan_en and scan_mode constant in func, which would leave
# their nets unbuffered, so it is lifted while the design is repaired.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# A scan output is constant in the functional mode, where buffer_ports leaves
# it out, so each gets its port buffer here. Buffer and port net are kept as
# they are, since later repairs otherwise put inverters between them.
foreach port [get_ports {scan_out[*]}] {
    set net [get_nets -of_objects $port]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[string match sg13g2_buf* [get_property $driver ref_name]]} continue
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_name $net] \
        -buffer_name scan_out_buffer -net_name scan_out_port]
    set_dont_touch [list $buffer [get_nets -of_objects $port]]
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_place
