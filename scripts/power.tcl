source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_sdc $sdc
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
}
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)

report_activity_annotation
report_power

# Groups come in the order total, sequential, combinational, clock, macro and
# pad, each as internal, switching, leakage and total.
set corner [sta::cmd_corner]
set power [sta::design_power $corner]
puts [format "power total_w %.6e macro_w %.6e pad_w %.6e" [lindex $power 3] [lindex $power 19] [lindex $power 23]]
puts "groups_w $power"

# INSTANCE POWER
set table [open $::env(CHECK_INSTANCES) w]
puts $table "instance\twatts"
set count 0
foreach instance [get_cells *] {
    puts $table "[get_full_name $instance]\t[lindex [sta::instance_power $instance $corner] 3]"
    incr count
}
close $table
puts "instances $count"
