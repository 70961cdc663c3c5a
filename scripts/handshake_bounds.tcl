source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

set constraint_mode func
if {$::env(CHECK_FORM) eq "clock"} { set handshake_bounds clock }
read_sdc $::env(CHECK_SDC)

# HCLK TO CLK PATHS
# The worst path from each hclk register to each clk endpoint that it reaches,
# with the delay that bounds it.
set table [open $::env(CHECK_OUT) w]
set starts 0
foreach start [all_registers -clock hclk -clock_pins] {
    foreach path [find_timing_paths -from $start -to [get_clocks clk] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_full_name [get_property $path endpoint]]
        puts $table "[get_full_name $start]\t$end\t[format %.4f [get_property $path required]]"
    }
    incr starts
}
close $table
puts "starts $starts"
