# CLOCKS
if {$constraint_mode eq "shift"} {
    set clk_period 40.0
    set hclk_period 40.0
} else {
    set clk_period 6.25
    set hclk_period 12.5
}
set tck_period 50.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
# scan_en and scan_mode are static in every mode: low in func and bist, high in
# shift, where clock gates pass the clock and the resets come from the pins.
set test_level [expr {$constraint_mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# SPECTRUM INPUT
set clk_outside [at_mean_arrival clk]
set spectrum_in [get_ports {din_valid din_first din_data[*]}]
set_input_delay {*}$clk_outside -max 2.5 $spectrum_in
set_input_delay {*}$clk_outside -min 0.0 $spectrum_in

# CANDIDATE OUTPUT
set candidate_out [get_ports {dout_valid dout_first dout_data[*]}]
set_output_delay {*}$clk_outside -max 2.8 $candidate_out
set_output_delay {*}$clk_outside -min 0.0 $candidate_out

# AHB-LITE
# hresetn is released synchronously to hclk, so its recovery and removal are
# timed like any other AHB input.
set hclk_outside [at_mean_arrival hclk]
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$hclk_outside -max 6.0 $ahb_in
set_input_delay {*}$hclk_outside -min 0.0 $ahb_in
set ahb_out [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$hclk_outside -max 6.0 $ahb_out
set_output_delay {*}$hclk_outside -min 0.0 $ahb_out

# SCAN
# Chains 0 to 14 shift on clk and chain 15 on hclk. The scan controls go to
# both domains and are timed against clk, though case analysis holds them.
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set clk_scan_in [get_ports [lmap chain $clk_chains {string cat "scan_in\[" $chain "\]"}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {string cat "scan_out\[" $chain "\]"}]]
set scan_control [get_ports {scan_en scan_mode}]
foreach ports [list $clk_scan_in $scan_control] {
    set_input_delay {*}$clk_outside -max 16.0 $ports
    set_input_delay {*}$clk_outside -min 0.0 $ports
}
set_output_delay {*}$clk_outside -max 16.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$hclk_outside -max 16.0 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max 16.0 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[15]}]
if {$constraint_mode ne "shift"} {
    # A scan input reaches only the scan data pins of the flops, which pass
    # nothing while scan_en is low.
    set_false_path -from [get_ports {scan_in[*]}]
}

# TAP
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 25.0 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 25.0 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0.0 [get_ports tdo]

# ASYNCHRONOUS RESETS
# rst_n is asserted at any time and released through reset_sync, so its paths
# are bounded by a core period instead of timed against a clock edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# asynchronous, released by reset_sync

# trst_n is asynchronous to tck (IEEE 1149.1) and is released with TMS high,
# so the TAP stays in Test-Logic-Reset for the first edges after it.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n] ;# asynchronous by IEEE 1149.1

# CROSSINGS
# Every crossing enters a sync_2ff, whose first stage may go metastable, so the
# path into it is bounded by the destination period and has no hold check.
proc first_stage_inputs {clock} {
    set domain [lmap cell [all_registers -clock $clock -cells] {get_full_name $cell}]
    set pins {}
    foreach cell [get_cells -hierarchical $::sync_first_stage] {
        if {[get_full_name $cell] in $domain} {
            lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
        }
    }
    if {![llength $pins]} { error "no synchronizer first stage on $clock" }
    return $pins
}
set sync_first_stage {*meta_reg*}

set clk_first_stages [first_stage_inputs clk]
# From hclk, tck and the reset pins into clk synchronizers
set_max_delay -ignore_clock_latency $clk_period -to $clk_first_stages
set_false_path -hold -to $clk_first_stages ;# first stage may go metastable

set hclk_first_stages [first_stage_inputs hclk]
# From clk into hclk synchronizers
set_max_delay -ignore_clock_latency $hclk_period -to $hclk_first_stages
set_false_path -hold -to $hclk_first_stages ;# first stage may go metastable

set tck_first_stages [first_stage_inputs tck]
# From clk into tck synchronizers
set_max_delay -ignore_clock_latency $tck_period -to $tck_first_stages
set_false_path -hold -to $tck_first_stages ;# first stage may go metastable

# HANDSHAKE DATA
# The data of a handshake is held still while its request crosses a sync_2ff,
# and is taken only after the request has arrived, so it gets the same bound
# as the request. Each bound names the registers that launch the data and
# leaves every other path between the two clocks timed as usual.
proc launch_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -hierarchical $pattern/CLK]
        if {![llength $found]} { error "no register matches $pattern" }
        lappend pins {*}$found
    }
    return $pins
}

# Commit shadows, readback address and readback select, from hclk into clk.
# Synthesis infers no clock gate for a register that an exception names, so
# it gets the same bound on the whole clock pair (bounds = clock). Every other
# path from hclk into clk ends at a synchronizer's first stage, which has this
# bound already, so both forms bound the same paths by the same delay.
if {[info exists handshake_bounds] && $handshake_bounds eq "clock"} {
    set commit_and_readback [get_clocks hclk]
} else {
    set commit_and_readback [launch_pins {*u_ahb_regs*threshold_shadow* *u_ahb_regs*stagger_shadow*
        *u_ahb_regs*cal_shadow* *u_ahb_regs*score_address* *u_ahb_regs*read_select*}]
}
# Bounded by a clk period, as the commit and read requests are
set_max_delay -ignore_clock_latency $clk_period -from $commit_and_readback -to [get_clocks clk]
set_false_path -hold -from $commit_and_readback -to [get_clocks clk] ;# held still by the commit and read handshakes

# Readback response, from clk into hclk
set response [launch_pins {*u_ahb_regs*response_data* *u_ahb_regs*response_error*}]
# Bounded by an hclk period, as the acknowledge is
set_max_delay -ignore_clock_latency $hclk_period -from $response -to [get_clocks hclk]
set_false_path -hold -from $response -to [get_clocks hclk] ;# held still until the acknowledge has crossed

# BIST fail bits, from clk into tck
# The bits change only while a run compares, before the core raises done, and
# stay through a core reset until the core starts again, which needs the
# request to fall and rise after the TAP has copied them. The TAP copies them
# one tck edge after it sees the synchronized done, so they are bounded by a
# tck period, as done is, and need no hold check.
set bist_fail [launch_pins {*u_mbist*bist_fail*}]
set_max_delay -ignore_clock_latency $tck_period -from $bist_fail -to [get_clocks tck]
set_false_path -hold -from $bist_fail -to [get_clocks tck]
