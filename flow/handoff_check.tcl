source flow/settings.tcl
set out $::env(HANDOFF_OUT)

set ports {}
set signals {}
set file [open $out/work/ports.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line name kind
    lappend ports $name
    if {$kind ni {POWER GROUND}} { lappend signals $name }
}
close $file
set ports [lsort $ports]
set signals [lsort $signals]

# ABSTRACT
read_lef $tech_lef
read_lef $out/ddma_sep.lef
set master [[ord::get_db] findMaster ddma_sep]
set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
puts "ddma_sep.lef: [llength $pins] pins for [llength $ports] ports"
if {$pins ne $ports} { error "the abstract's pins differ from the block's ports" }

# TIMING VIEWS
# Supply pins are pg_pins in Liberty, so only the signal ports are compared.
foreach corner $::env(HANDOFF_CORNERS) {
    read_liberty $out/ddma_sep_$corner.lib
    set pins [lsort [lmap pin [get_lib_pins ddma_sep_$corner/ddma_sep/*] { get_name $pin }]]
    puts "ddma_sep_$corner.lib: [llength $pins] pins for [llength $signals] signal ports"
    if {$pins ne $signals} { error "the $corner timing view's pins differ from the block's ports" }
}
