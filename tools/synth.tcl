lassign $argv out file_list sdc threads

set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $threads

# LIBRARIES
# The slow corner sets the time unit, so it is read first and the SRAM last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $srams/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Scan flops are swapped in by the flow, latches and tristates have no place in
# the design, and the plain clock gate lacks the test enable.
set_dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# RULES
set_reset_inputs {rst_n hresetn trst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1

# DESIGN
set fh [open $file_list]
set sources [split [string trim [read $fh]] \n]
close $fh
read_rtl -top ddma_sep {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out/hints
write_hints $out/hints
report_results
report_cell_usage
write_netlist $out/ddma_sep.v
