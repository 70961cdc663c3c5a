source flow/load.tcl
set ::clock_tree_built 1
load_stage $out/5_cts.odb all

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# GLOBAL ROUTE
dict for {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes the congestion report only where gcells overflow.
set congestion $out/6_grt_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose

# REPAIR
# Port delays follow the mean clock arrival, which the routes move a little.
estimate_parasitics -global_routing
read_constraints
report_slacks
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

set overflow 0
if {[file exists $congestion]} {
    set report [open $congestion]
    set overflow [regexp -all {violation type} [read $report]]
    close $report
}
puts "global route: $overflow gcell edges over capacity"

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# FILL
# Fill goes in before detailed routing, so that the router sees its rails.
filler_placement $fill_cells
global_connect
check_supplies

estimate_parasitics -global_routing
read_constraints
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slacks
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

save_stage 6_grt
