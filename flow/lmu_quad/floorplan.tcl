# Partition size

source $::env(LMU_HOOKS)/margins.tcl
set ::env(SETUP_SLACK_MARGIN) [stage_margin floorplan]
puts "floorplan: setup margin $::env(SETUP_SLACK_MARGIN) ns"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Sum cell and SRAM area of the synthesized netlist
set cell_area 0.0
set sram_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    # add what the scan twin of each flop costs
    set name [$master getName]
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} $name -> base]} {
        set twin [$db findMaster sg13g2_s$base]
        if {$twin eq "NULL"} { error "floorplan: $name has no scan twin" }
        set scan_area [expr {$scan_area + (double([$twin getWidth]) - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr flops
    }
}

# Allow for what buffering, tie cells and timing repair add up to placement (11.5% on the first run).
set growth 0.12
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $growth)}]
set core_area [expr {($placed_area + $sram_area) / ($::env(LMU_UTILIZATION) / 100.0)}]

# Size the core on the row and site grid
# The width is set by the longer of the area at the full spine height and a row of two SRAMs with their
# gap and west halo. Where the SRAM row sets it, the height shrinks to keep the utilization.
set site_width 0.48
set row_height 3.78
set margin_x 4.80
set margin_y 3.78
set sram_width 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set sram_width [expr {max($sram_width, double([[$inst getMaster] getWidth]) / $dbu)}] }
}
set row_width [expr {2 * $sram_width + 20.0 + $::env(LMU_MACRO_HALO)}]
set full_rows [expr {int(($::env(LMU_DIE_HEIGHT) - 2 * $margin_y) / $row_height)}]
set core_width [expr {max($core_area / ($full_rows * $row_height), $row_width)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set rows [expr {min($full_rows, int(ceil($core_area / $core_width / $row_height)))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "floorplan: %d cells %.0f um2, %d flops add %.0f um2 as scan flops, SRAMs %.0f um2" \
    [llength [$block getInsts]] $cell_area $flops $scan_area $sram_area]
puts [format "floorplan: core %.2f x %.2f um for %.0f%% utilization with %.0f%% growth, die %s" \
    $core_width $core_height $::env(LMU_UTILIZATION) [expr {$growth * 100}] $::env(DIE_AREA)]
