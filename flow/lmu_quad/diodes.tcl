# Diodes at the partition inputs and the SRAM inputs

# The top sees this partition and the SRAMs through abstracts without
# antenna values, so a top wire into a partition input reaches gates that
# neither level's antenna repair can see. An SRAM input's own wire in the
# macro also takes up to 41% of the ratio limit. A diode beside each such
# gate joins the net on the lowest metal and protects it at every layer.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(LMU_ANTENNA_DIODE)]
if {$diode_master eq "NULL"} {
    error "diodes: no master $::env(LMU_ANTENNA_DIODE)"
}
set diode_pin ""
foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set diode_pin [$mterm getName]
    }
}

# collect the gates that partition inputs drive and the SRAM inputs
set gates {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend gates $iterm
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        lappend gates $iterm
    }
}

# note the pins that have their diodes already
set covered [dict create]
foreach inst [$block getInsts] {
    set pin [odb::dbStringProperty_find $inst diode_for]
    if {$pin ne "NULL"} {
        dict set covered [$pin getValue] 1
    }
}

# place one diode at each other pin; the legalizer moves it to the nearest
# free site
set added [dict size $covered]
set at_partition 0
set at_sram 0
foreach iterm $gates {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $covered $pin]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    set diode [odb::dbInst_create $block $diode_master "input_diode_[incr added]"]
    odb::dbStringProperty_create $diode diode_for $pin
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect [$iterm getNet]
    if {[[$inst getMaster] isBlock]} {
        incr at_sram
    } else {
        incr at_partition
    }
}
puts "diodes: [dict size $covered] pins had diodes, $at_partition added at gates of partition inputs and $at_sram at SRAM inputs"

detailed_placement
global_connect
puts "diodes: placement violations after the diodes: [check_placement -verbose]"

# report the farthest diode from its pin
set farthest 0
set farthest_pin ""
foreach diode [$block getInsts] {
    set pin [odb::dbStringProperty_find $diode diode_for]
    if {$pin eq "NULL"} continue
    lassign [split [$pin getValue] /] inst_name mterm_name
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    lassign [$iterm getAvgXY] found x y
    set box [$diode getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_pin [$pin getValue]
    }
}
puts [format "diodes: farthest diode %.1f um from its pin %s" \
    [expr {$farthest / double([$block getDbUnitsPerMicron])}] $farthest_pin]
