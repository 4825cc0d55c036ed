# Power of one bench window

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set quads {u_quad0 u_quad1 u_quad2 u_quad3}

proc stop {message} {
    puts "power: FAIL $message"
    exit 1
}

# Load the kit's layers and cells, then the typical corner's timing
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# Link the top with the four quads, keeping the hierarchy of the bench's names
puts "power: netlists $::env(POWER_TOP_NETLIST) and $::env(POWER_QUAD_NETLIST)"
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_QUAD_NETLIST)
link_design -hier desman_lmu

# Annotate parasitics and read the functional constraints
puts "power: parasitics $::env(POWER_TOP_SPEF) and $::env(POWER_QUAD_SPEF)"
read_spef $::env(POWER_TOP_SPEF)
foreach quad $quads {
    read_spef -path $quad $::env(POWER_QUAD_SPEF)
}
set ::clock_tree_built $::env(POWER_TREE_BUILT)
read_sdc $::env(POWER_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Read the window's activity
puts "power: activity $::env(POWER_VCD)"
read_vcd -scope desman_lmu_tb/dut $::env(POWER_VCD)

# Count the pins that the dump annotates
# Every register and clock-gate pin must be annotated.
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp -line {^\s*vcd\s+(\d+)} $annotation -> annotated] ||
    ![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
    stop "no activity annotation report"
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set register_pins 0
set unknown_pins 0
foreach line [lrange [split $annotation "\n"] 3 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        incr unknown_pins
        continue
    }
    if {[dict exists $registers [get_full_name [lindex [get_cells -of_objects $pin] 0]]]} {
        incr register_pins
        if {$register_pins <= 5} { puts "power: no activity on register pin $name" }
    }
}
puts [format "power: activity of %d of %d pins (%.1f%%) from the dump" $annotated \
    [expr {$annotated + $unannotated}] [expr {100.0 * $annotated / ($annotated + $unannotated)}]]
puts "power: $register_pins pins of [dict size $registers] registers and clock gates without activity"

# Report power by group
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
        stop "no $group line in the power report"
    }
    puts [format "power: %s %.4f mW" [string tolower $group] [expr {$total * 1e3}]]
}
