source flow/settings.tcl
set out $::env(HANDOFF_OUT)
set modes {func shift bist}

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $::env(FLOW_OUT)/final.odb
set_thread_count $::env(HANDOFF_THREADS)

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, so the
# chip routes nothing across it. The supply pins are the grid's taps.
write_abstract_lef -bloat_occupied_layers $out/ddma_sep.lef

# The abstract is committed, so its first line names this script instead of
# the writer's build.
set file [open $out/ddma_sep.lef]
set text [read $file]
close $file
set file [open $out/ddma_sep.lef w]
puts -nonewline $file [regsub {^# [^\n]*\n} $text "# Written by flow/handoff.tcl (make handoff) from the routed layout\n"]
close $file

# Ports for the read-back check
set ports [open $out/work/ports.txt w]
foreach bterm [[ord::get_db_block] getBTerms] {
    puts $ports "[$bterm getName] [$bterm getSigType]"
}
close $ports

# PARASITICS
# This nominal extraction is the typical corner's SPEF. Make scales its
# capacitance for the slow and fast corners.
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/ddma_sep_typ_1p20V_25C.spef

# CONSTRAINTS
# Each mode is read at both corners, as in sign-off, so that the port delays
# are written against the register nearest the mean clock arrival of this
# layout.
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
read_spef $out/ddma_sep_typ_1p20V_25C.spef
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode constraints/ddma_sep_$mode.sdc
}

# The writer names the slow library in every set_driving_cell, which would
# hold at the fast corner too, so the name is taken out again.
foreach mode $modes {
    write_sdc -mode $mode $out/ddma_sep_$mode.sdc
    set file [open $out/ddma_sep_$mode.sdc]
    set text [read $file]
    close $file
    set file [open $out/ddma_sep_$mode.sdc w]
    puts -nonewline $file [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
    close $file
}

# Clock note
set note [open $out/ddma_sep_clocks.txt w]
foreach mode $modes {
    set_mode $mode
    with_output_to_variable clocks { report_clock_properties }
    puts $note "mode $mode\n$clocks"
}
close $note
