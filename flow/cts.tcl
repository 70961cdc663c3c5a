source flow/load.tcl
load_stage $out/4_place.odb all

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# CLOCK TREE
clock_tree_synthesis -sink_clustering_size $cluster_size -buf_list $clock_buffers \
    -root_buf $clock_root_buffer
report_cts

# SPARE FLOPS
# The tree is built, so the spare flops are held from here on.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} continue
    if {[spare_is_flop [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

# SRAM USEFUL SKEW
# The SRAM's clock-to-output leaves about 0.3 ns for wire and skew on every
# read, so each SRAM clock pin should lead its read registers by 0.4 to 0.6 ns.
# The tree builder spends skew on the SRAMs but takes no target for it, so the
# read registers of an SRAM that leads by less get a buffer ahead of their
# clock pins, one leaf net at a time, until the lead is there.
estimate_parasitics -placement
set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
for {set round 1} {$round <= $sram_skew_rounds} {incr round} {
    set short 0
    foreach macro $macros {
        if {[sram_lead $macro func_slow] >= $sram_lead_least} continue
        incr short
        set leaves {}
        foreach pin [read_register_clocks $macro] {
            dict lappend leaves [get_name [get_nets -of_objects $pin]] $pin
        }
        dict for {net pins} $leaves {
            insert_buffer -buffer_cell $sram_skew_buffer -load_pins $pins \
                -buffer_name sram_skew -net_name sram_skew
        }
    }
    if {!$short} break
    puts "sram skew: round $round, [llength $macros] SRAMs, $short lead by less than $sram_lead_least ns"
    estimate_parasitics -placement
}
foreach macro $macros {
    puts [format "sram skew: %s leads its read registers by %.3f ns" [get_full_name $macro] \
        [sram_lead $macro func_slow]]
}

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# REPAIR
# As in placement, case analysis is lifted while the design rules are
# repaired, so that the scan nets keep their buffers.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_design_area
report_cell_usage
report_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

save_stage 5_cts
