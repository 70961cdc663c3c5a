source flow/settings.tcl
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)

# CORNER LIBRARIES
# Only this corner is loaded, because with several the fast view takes the
# slow clock-to-output. The SRAM's fast view is characterized at -55 C.
set sram_corner [dict get {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C   typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_views/lib/${sram_master}_$sram_corner.lib
read_db $::env(FLOW_OUT)/final.odb
set_thread_count $::env(HANDOFF_THREADS)
read_spef $out/ddma_sep_$corner.spef

# TIMING VIEW
# The functional constraints are read from a copy without set_driving_cell,
# which the model would otherwise count into every arc from a port.
set ::clock_tree_built 1
read_sdc $out/work/model/ddma_sep_func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ddma_sep_$corner -cell_name ddma_sep $out/ddma_sep_$corner.lib

# The view is committed, so its first line names this script instead of the
# writer's build.
set file [open $out/ddma_sep_$corner.lib]
set text [read $file]
close $file
set file [open $out/ddma_sep_$corner.lib w]
puts -nonewline $file [regsub {^/\*[^\n]*\*/\n} $text \
    "/* Written by flow/handoff_timing.tcl (make handoff) from the routed layout, corner $corner */\n"]
close $file
