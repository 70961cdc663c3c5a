# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $sram_views/lef/$sram_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_views/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib]
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_views/lib/${sram_master}_typ_1p20V_25C.lib]
set site CoreSite
set rcx_rules $platform/rcx_patterns.rules
set rc_spread 0.12                     ;# sign-off's wire capacitance at the slow and fast corners

# ALL STAGES
set sdc constraints/ddma_sep_func.sdc
set mode_sdc {func constraints/ddma_sep_func.sdc shift constraints/ddma_sep_shift.sdc}
set threads 8
set signal_layers Metal2-Metal5        ;# Metal1 holds the cells' own pins and rails
set top_signal_layer Metal5
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

# FLOORPLAN
# The outline was fixed at RTL freeze: core 2577.60 x 1840.86 um (5370 sites
# by 487 rows), 32 um of margin on each side for the TopMetal2 bars.
set die_area {0 0 2641.92 1908.90}
set core_area {32.16 34.02 2609.76 1874.88}
set utilization 0.63                   ;# the estimate must stay within 2 points of this
set utilization_tolerance 0.02
# Release 2.0's clock gates took out about 13,000 enable multiplexers, and the
# frozen outline stays, so the estimate may fall below the band to this floor.
set utilization_floor 0.60
set aspect 1.4                         ;# core width over height
set tree_and_repair 1.05               ;# clock tree, repair and port buffers, as measured
set hold_cell_area 37000               ;# um2 of hold delay cells, as measured
set macro_halo 8
set row_least 15                       ;# shorter row pieces beside macros are dropped
set channel_least 150                  ;# spectrum channel height
set column_gap 60                      ;# between the two spectrum columns
set gap_relief 40                      ;# channel stretch on each side of the column gap
set gap_relief_density 50              ;# percent
set back_gap 16                        ;# between back-to-back spectrum rows
set score_gap 320                      ;# between the score SRAMs, for the AHB, TAP and BIST logic
set output_gap 220                     ;# output SRAMs to the east edge, for the output builder
set pin_reference views/release_1_1/ddma_sep.lef   ;# the chip's abstract; empty to place pins anew
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# SCAN
set scan_chains 16
set hclk_chains {15}
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set first_stage_pattern {*meta_reg*}     ;# first register of every sync_2ff

# METAL REVISION
# Each bit of the AHB ID and IDCODE version fields is one metal_revision
# instance, a tie-high and a tie-low of which only one is connected.
set revision_instance u_revision
set revision_bits 12

# POWER GRID
set rail_width 0.44
set macro_strap_width 2.0              ;# Metal5 across the SRAM supply pins
set macro_strap_pitch 20.0
set top1_width 10.0                    ;# TopMetal1, 10% of the core width per rail
set top1_pitch 100.0
set top2_width 10.0
set top2_pitch 100.0
set bar_width 10.0                     ;# TopMetal2 bars along the north and south core edges
set bar_offset 2.0
set tap_size 10.0
set taps_per_edge 3
# The kit's TopMetal2 spacing beside wires over 5 um wide (TM2.bR), between
# the two bars of an edge and round each tap. The platform's technology LEF,
# which the flow reads, leaves that rule out.
set bar_spacing 5.0
set tap_clearance 5.0

# PLACEMENT
set place_density 0.68
set port_buffer sg13g2_buf_1
set seed 1

# SPARES
# Clusters on a grid whose cells are at most 120 um apart on the diagonal's
# half, so that no point of the core is farther than that from a cluster.
# The mix and its area are derived in the floorplan document.
set spare_prefix spare_
set spare_reach 120
set spare_cluster {
    flop  sg13g2_sdfrbpq_1     3
    nand  sg13g2_nand2_1       2
    nor   sg13g2_nor2_1        2
    aoi   sg13g2_a21oi_1       1
    oai   sg13g2_o21ai_1       1
    inv   sg13g2_inv_1         2
    mux   sg13g2_mux2_1        1
    xor   sg13g2_xor2_1        1
    buf   sg13g2_buf_4         1
    gate  sg13g2_slgcp_1       1
    delay sg13g2_dlygate4sd2_1 1
}
set spare_sram_zone {
    delay sg13g2_dlygate4sd2_1 2
    buf   sg13g2_buf_4         1
}
set spare_zone_depth 24                ;# um in front of an SRAM's pin edge, beyond its halo
set spare_tie_fanout 8                 ;# the kit's fanout limit
set spare_high_pins {RESET_B}          ;# every other input is tied low

# CLOCK TREE
set cluster_size 8                     ;# the cells' fanout limit binds clock nets too
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set sram_lead_least 0.4                ;# SRAM clock pin ahead of its read registers, slow corner
set sram_skew_buffer sg13g2_buf_2
set sram_skew_rounds 5
set hold_margin 0.1                    ;# SRAM inputs ask about 0.9 ns of hold at the slow corner

# Estimates of single paths miss sign-off's extraction by up to 0.4 ns, most
# of all on the long enable wires of the root clock gates.
set setup_margin 0.2

# ROUTING
# Lower capacity on Metal2 and Metal3 keeps the detailed router out of the
# crowded pin layers. Metal5 carries the west bus and the lane broadcast and
# is left nearly whole.
set layer_adjustment {Metal2 0.2 Metal3 0.2 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set antenna_margin 10                  ;# percent below the allowed ratio
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}   ;# decap cells break M1.b
set route_iterations 64

# ECO
# The routed layout is timed as sign-off times it, within about 20 ps, and
# is repaired again where it has less slack than this.
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# The fast corner times the SRAMs with their -55 C view, because the kit has
# none at -40 C. Hold at their inputs is kept at 0.1 ns or more there, aimed
# 30 ps further since the flow reads up to 16 ps more than sign-off.
set sram_hold_margin 0.1
set sram_hold_target 0.13
set sram_hold_cell sg13g2_dlygate4sd2_1      ;# 0.12 to 0.2 ns fast, 0.26 to 0.55 ns slow
set sram_hold_setup_least 1.0
