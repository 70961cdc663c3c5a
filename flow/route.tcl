source flow/load.tcl
set ::clock_tree_built 1
load_stage $out/6_grt.odb all

set_routing_layers -signal $signal_layers

# DETAILED ROUTE
detailed_route -output_drc $out/7_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $out/7_route_antenna.rpt
global_connect
check_supplies

time_routed $out/7_route
report_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_summary $out/7_route.summary $violations

save_stage 7_route
