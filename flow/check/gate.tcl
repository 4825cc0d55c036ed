# Placed-design gate

set odb [expr {[info exists ::env(LMU_CHECK_ODB)] ? $::env(LMU_CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set sdc [expr {[info exists ::env(LMU_CHECK_SDC)] ? $::env(LMU_CHECK_SDC) : $::env(SDC_FILE)}]
set scratch $::env(OBJECTS_DIR)/gate
file mkdir $scratch
set ::failures {}

proc fail {check message} {
    lappend ::failures $check
    puts "gate: FAIL $check: $message"
}

# Load the design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "gate: reading $odb"
read_db $odb
if {[info exists ::env(LMU_CHECK_EDIT)]} {
    puts "gate: applying $::env(LMU_CHECK_EDIT)"
    source $::env(LMU_CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every query in the constraints that matches nothing
# Each pattern of a query is looked up alone, so that one dead name among live ones is caught too.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::gate_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set flags {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects -hsc}} {
                lappend flags $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [uplevel 1 [list ::gate_COMMAND -quiet {*}$flags $pattern]]]} {
                lappend ::unmatched "COMMAND $pattern"
            }
        }
        return [uplevel 1 [list ::gate_COMMAND {*}$args]]
    }]
}
puts "gate: reading $sdc"
read_sdc $sdc
puts "gate: checking constraints that match nothing"
foreach query $::unmatched { fail sdc "$query matches nothing" }

# Find unconstrained endpoints and other setup faults
# Scan data pins of flops that no chain reaches yet are unconnected and are left out.
puts "gate: checking for unconstrained endpoints"
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks > $scratch/check_setup.txt
set channel [open $scratch/check_setup.txt]
set findings [split [string trim [read $channel]] \n]
close $channel
set heading ""
set open_scan 0
foreach line $findings {
    if {[regexp {^(Warning|Error).*?:\s*(.*)$} $line -> kind text]} {
        set heading $text
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst ne "NULL"} {
        set pin [$inst findITerm [file tail $name]]
        if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
            incr open_scan
            continue
        }
    }
    fail constraints "$heading $name"
}

# Require a budget at every port, except the clock and outputs tied off until the chains are stitched
set tied 0
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set port [::gate_get_ports -quiet $name]
    if {$port eq ""} {
        fail constraints "port $name is not known to the timer"
        continue
    }
    set driver_cell ""
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver_cell [[[$iterm getInst] getMaster] getName] }
        }
    }
    if {[regexp {tie(lo|hi)} $driver_cell]} {
        incr tied
        continue
    }
    if {[get_property $port slack_max] eq "INF"} {
        fail constraints "port $name has no budget"
    }
}
set unconstrained [llength [lsearch -all $::failures constraints]]
puts "gate: $unconstrained unconstrained items; $open_scan unconnected pins and $tied tied-off outputs left out"

# Check macro legality
puts "gate: checking macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set inst [lindex $macros $i]
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail macros "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail macros "$name has orientation [$inst getOrient]"
    }
    foreach other [lrange $macros [expr {$i + 1}] end] {
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            fail macros "$name overlaps [$other getName]"
        }
    }
}
puts "gate: [llength $macros] macros looked at"

# Check supply pins
# Cells are not yet on the rows after global placement, so the grid itself is checked here and the cells
# by their connections.
puts "gate: checking supply pins"
set supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supplies
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $type} {
            fail supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}
puts "gate: $supplies supply pins looked at"

# Require a via from the Metal5 straps on every Metal4 supply shape of an SRAM
puts "gate: checking that the grid reaches the SRAM supply pins"
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set vias {}
        foreach swire [[$iterm getNet] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBottomLayer] getName] eq "Metal4"} { lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
        }
        set shapes 0
        set reached 0
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            if {[$layer getName] ne "Metal4"} continue
            incr shapes
            foreach via $vias {
                lassign $via x0 y0 x1 y1
                if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                    incr reached
                    break
                }
            }
        }
        if {$reached < $shapes} {
            fail supply "[$inst getName]/[[$iterm getMTerm] getName]: [expr {$shapes - $reached}] of $shapes pin shapes have no via from the grid"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    puts "gate: checking the grid of [$net getName]"
    if {[catch {check_power_grid -floorplanning -net [$net getName] -error_file $scratch/[$net getName].rpt} result]} {
        fail grid "[$net getName]: $result"
    }
}

# Report the verdict
set count [llength $::failures]
if {$count} {
    puts "gate: FAILED with $count findings"
    exit 1
}
puts "gate: passed"
