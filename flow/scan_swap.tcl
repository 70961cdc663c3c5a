source flow/load.tcl
load_stage $out/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc db_names {cells} {
    set names {}
    foreach cell $cells { dict set names [[sta::sta_to_db_inst $cell] getName] 1 }
    return $names
}

# SCAN FLOPS
# The TAP's tck flops control test and stay plain. Every other flop becomes
# its scan twin, with the scan enable on scan_en and the scan input left open
# until the chains are stitched after global placement.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "no net on scan_en" }
set tap_flops [db_names [all_registers -clock tck -cells]]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain] || [dict exists $tap_flops [$inst getName]]} continue
    set twin [$db findMaster [dict get $scan_twins $plain]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped, [dict size $tap_flops] tck flops left plain"

# CLOCK GATES
# Gates that synthesis inferred have their test enable tied low. In shift
# they must pass the clock like the root gates, so they move to scan_en.
set retied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq $scan_en} continue
    set drivers [lmap iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        [[$iterm getInst] getMaster] getName
    }]
    if {$drivers ne "sg13g2_tielo"} { error "[$inst getName] has its test enable on [$net getName]" }
    $enable disconnect
    $enable connect $scan_en
    incr retied
}
puts "scan: $retied inferred clock gates moved to scan_en"

save_stage 2_scan
