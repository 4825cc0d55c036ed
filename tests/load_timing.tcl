# Database, constraints and parasitics for one timing session

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc stop {check message} {
    puts "CHECK $check: FAIL $message"
    exit 1
}

# Load the slow corner's cells and the database
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
foreach lib [split $::env(TIMING_LIBS)] {
    if {$lib ne ""} { read_liberty $lib }
}
puts "timing: reading $::env(TIMING_ODB)"
read_db $::env(TIMING_ODB)

# Read the constraints, with propagated clocks once the tree is built
set ::clock_tree_built $::env(TIMING_TREE_BUILT)
puts "timing: constraints $::env(TIMING_SDC), clock tree built: $::clock_tree_built"
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Annotate parasitics
set parasitics $::env(TIMING_PARASITICS)
puts "timing: parasitics from $parasitics"
source $::env(TIMING_RC)
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    extract {
        # Read the extraction back as SPEF: extract_parasitics alone leaves
        # the timer without wire parasitics.
        extract_parasitics -ext_model_file $::env(TIMING_RCX_RULES)
        close [file tempfile spef_file .spef]
        write_spef $spef_file

        # Scale the capacitance to the corner's, as the sign-off extraction does in its header
        if {[info exists ::env(TIMING_C_UNIT)] && $::env(TIMING_C_UNIT) ne ""} {
            set channel [open $spef_file]
            set text [read $channel]
            close $channel
            if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(TIMING_C_UNIT)" text]} {
                stop $::env(TIMING_CHECK) "the extraction's SPEF has no C_UNIT of 1 PF to scale"
            }
            set channel [open $spef_file w]
            puts -nonewline $channel $text
            close $channel
            puts "timing: extracted capacitance scaled to *C_UNIT $::env(TIMING_C_UNIT)"
        }
        read_spef $spef_file
        file delete $spef_file
    }
    spef {
        read_spef $::env(TIMING_SPEF)
    }
    default {
        stop $::env(TIMING_CHECK) "unknown parasitics '$parasitics'"
    }
}

# Demand wire parasitics on every driver that drives a net
if {$parasitics in {extract spef}} {
    source tests/annotation.tcl
    set unannotated [unannotated_drivers]
    if {$unannotated != 0} {
        stop $::env(TIMING_CHECK) "$unannotated drivers without $parasitics parasitics"
    }
}
