source flow/settings.tcl

read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(IR_OUT)

# KIT RESISTANCES
# The flow's database carries the fitted wire values of the timing estimates
# in its technology, which put Metal1 at ten times the kit's sheet resistance
# and the vias at a tenth of theirs. The grid is solved with the values of the
# kit's technology LEF instead.
set lef [open $tech_lef]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
        set object [$tech findLayer $layer]
        if {$object eq "NULL"} { error "the database has no layer $layer of the technology LEF" }
        puts [format "ir_resistance %s %.6g %.6g" $layer [$object getResistance] $value]
        $object setResistance $value
    }
}
close $lef

# INSTANCE POWER
# Every instance must have a figure, so that none falls back to a power of
# the tool's own. Only fill, antenna and tap cells may be left out.
set table [open $::env(IR_POWER)]
gets $table
set given {}
set unknown {}
set total 0.0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend unknown $name
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    dict set given $inst 1
    set total [expr {$total + $watts}]
}
close $table

set missing {}
set physical 0
foreach inst [$block getInsts] {
    if {[dict exists $given $inst]} continue
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
    } else {
        lappend missing [$inst getName]
    }
}
puts [format "ir_power given %d physical %d missing %d unknown %d total_w %.9g" \
    [dict size $given] $physical [llength $missing] [llength $unknown] $total]
foreach name [lrange $missing 0 4] { puts "ir_missing $name" }
foreach name [lrange $unknown 0 4] { puts "ir_unknown $name" }

# OUTLINES
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }
proc box_line {kind name box} {
    puts "ir_$kind $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
box_line outline die [$block getDieArea]
box_line outline core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    box_line sram [string map {\\ {}} [$inst getName]] [$inst getBBox]
}

# SUPPLY TAPS
# Each tap of the sign-off configuration must lie on a pin of its net in the
# layout, on the same layer, so that the two never drift apart.
proc write_sources {net voltage file} {
    set pins {}
    foreach bterm [[$::block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] { lappend pins {*}[$pin getBoxes] }
    }
    set sources [open $file w]
    foreach {layer x y} $::env(IR_TAPS_$net) {
        set at_x [expr {round($x * $::dbu)}]
        set at_y [expr {round($y * $::dbu)}]
        set found ""
        foreach box $pins {
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $at_x && $at_x <= [$box xMax]
                    && [$box yMin] <= $at_y && $at_y <= [$box yMax]} {
                set found $box
            }
        }
        if {$found eq ""} { error "tap ($x, $y) of $net lies on no $layer pin of the net" }
        puts $sources "$x, $y, $::tap_size, $voltage"
        box_line tap $net $found
    }
    close $sources
}

# SOLVE
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} voltage [list $::env(IR_VOLTAGE) 0.0] {
    write_sources $net $voltage $out/$net.sources
    analyze_power_grid -net $net -vsrc $out/$net.sources -voltage_file $out/$net.voltage.csv \
        -enable_em -em_outfile $out/$net.current.csv
}
puts "ir_done"
