source flow/settings.tcl
source flow/load.tcl

if {![info exists ::env(CLOCK_DB)]} { error "CLOCK_DB names no database" }
set database $::env(CLOCK_DB)
if {![file isfile $database]} { error "no database $database" }
set ::clock_tree_built 1
load_stage $database reports

# A routed database is extracted, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    time_routed $out/clock_skew
} else {
    estimate_parasitics -placement
    read_constraints
}

# GROUPS
# Port registers are the first registers behind a data input and the last
# ones before an output. Clocks, resets and the static test controls are left
# out, because they reach nearly every register.
set skipped {clk hclk tck rst_n hresetn trst_n scan_en scan_mode}
set data_inputs [lmap port [all_inputs] {
    if {[get_name $port] in $skipped} continue
    set port
}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    dict set port_registers [get_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin direction] eq "input"} continue
    dict set port_registers [get_name [get_cells -of_objects $pin]] 1
}

proc group_of {pin} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::sram_master} { return sram }
    if {[dict exists $::port_registers [get_name $cell]]} { return port }
    return other
}

set rows {}
foreach clock {clk hclk tck} {
    set pins [lsort -unique [concat [all_registers -rise_clock $clock -clock_pins] [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::sram_master"] -filter "lib_pin_name == A_CLK"]]]
    foreach corner {func_slow func_typ func_fast} {
        set times [dict create sram {} port {} other {}]
        foreach pin $pins {
            set time [clock_arrival $pin $corner $clock]
            if {$time ne ""} { dict lappend times [group_of $pin] $time }
        }
        # The mean counts registers alone, as the port budgets do.
        set registers [concat [dict get $times port] [dict get $times other]]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        dict set times all [concat [dict get $times sram] $registers]
        foreach group {sram port other all} {
            set values [dict get $times $group]
            if {![llength $values]} continue
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend rows [format "%-5s %-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f %+9.3f" $clock $corner $group \
                [llength $values] $low $average $high [expr {$high - $low}] [expr {$average - $mean}]]
        }
    }
}

# REPORT
puts [format "%-5s %-9s %-6s %6s %8s %8s %8s %8s %9s" clock corner group pins earliest mean latest skew "from mean"]
foreach row $rows { puts $row }

# SRAM LEAD
# Each SRAM's clock pin against the mean of its own read registers.
puts [format "\n%-28s %9s %9s %9s" sram corner "clock pin" lead]
foreach macro [get_cells -hierarchical -filter "ref_name == $::sram_master"] {
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
    foreach corner {func_slow func_fast} {
        puts [format "%-28s %9s %9.3f %9.3f" [get_full_name $macro] $corner \
            [clock_arrival $clock_pin $corner clk] [sram_lead $macro $corner]]
    }
}
