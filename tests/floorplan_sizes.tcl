# Partition utilization and top channel widths

set failures {}

proc load {path} {
    if {![file exists $path]} {
        puts "CHECK floorplan-sizes: FAIL missing $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        puts "CHECK floorplan-sizes: FAIL $path holds no block"
        exit 1
    }
    return $block
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Measure the partition's utilization: standard cells and SRAMs over the core, without fill and decap
set quad [load $::env(SIZES_QUAD_ODB)]
puts "sizes: partition $::env(SIZES_QUAD_ODB)"
set cell_area 0.0
set macro_area 0.0
set cells 0
set skipped 0
foreach inst [$quad getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match -nocase *decap* [$master getName]]} {
        incr skipped
        continue
    }
    set area [expr {[microns $quad [$master getWidth]] * [microns $quad [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$quad getCoreArea]
set core_area [expr {[microns $quad [$core dx]] * [microns $quad [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(SIZES_UTILIZATION)
set tolerance $::env(SIZES_TOLERANCE)
puts [format "sizes: %d cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, %d fill and decap cells left out" \
    $cells $cell_area $macro_area [microns $quad [$core dx]] [microns $quad [$core dy]] $skipped]
puts [format "sizes: utilization %.2f%% against %s%% +- %s" $utilization $target $tolerance]
if {$cells == 0 || $macro_area == 0.0} {
    lappend failures "the partition holds no cells or no SRAMs"
} elseif {abs($utilization - $target) > $tolerance} {
    lappend failures [format "utilization %.2f%% is outside %s%% +- %s" $utilization $target $tolerance]
}

# Find the four partitions in the top
set top [load $::env(SIZES_TOP_ODB)]
puts "sizes: top $::env(SIZES_TOP_ODB)"
if {[info exists ::env(SIZES_TOP_EDIT)]} {
    puts "sizes: applying $::env(SIZES_TOP_EDIT)"
    source $::env(SIZES_TOP_EDIT)
}
set die [$top getDieArea]
set die_box [list [microns $top [$die xMin]] [microns $top [$die yMin]] [microns $top [$die xMax]] \
    [microns $top [$die yMax]]]
puts [format "sizes: die %.2f x %.2f um" [expr {[lindex $die_box 2] - [lindex $die_box 0]}] \
    [expr {[lindex $die_box 3] - [lindex $die_box 1]}]]
set boxes {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] ne "lmu_quad"} continue
    if {![$inst isPlaced]} {
        lappend failures "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [microns $top [$box xMin]] [microns $top [$box yMin]] \
        [microns $top [$box xMax]] [microns $top [$box yMax]]]
}
if {[dict size $boxes] != 4} {
    puts "CHECK floorplan-sizes: FAIL the top holds [dict size $boxes] placed lmu_quad instances, not 4"
    exit 1
}

# Measure each gap on a side that does not face the spine
# A side's gap ends at the nearest partition that overlaps it along the side, else at the die edge.
set limit $::env(SIZES_CHANNEL)
set middle [expr {([lindex $die_box 0] + [lindex $die_box 2]) / 2.0}]
set widest 0.0
puts [format "sizes: %-8s %-6s %10s  %s" partition side "gap (um)" "to"]
dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set spine [expr {($x0 + $x1) / 2.0 < $middle ? "east" : "west"}]
    foreach side {north south east west} {
        if {$side eq $spine} continue
        switch $side {
            north { set gap [expr {[lindex $die_box 3] - $y1}] }
            south { set gap [expr {$y0 - [lindex $die_box 1]}] }
            east  { set gap [expr {[lindex $die_box 2] - $x1}] }
            west  { set gap [expr {$x0 - [lindex $die_box 0]}] }
        }
        set to "die edge"
        dict for {other other_box} $boxes {
            if {$other eq $name} continue
            lassign $other_box u0 v0 u1 v1
            set beside_x [expr {$u0 < $x1 && $u1 > $x0}]
            set beside_y [expr {$v0 < $y1 && $v1 > $y0}]
            set distance ""
            switch $side {
                north { if {$beside_x && $v0 >= $y0} { set distance [expr {$v0 - $y1}] } }
                south { if {$beside_x && $v1 <= $y1} { set distance [expr {$y0 - $v1}] } }
                east  { if {$beside_y && $u0 >= $x0} { set distance [expr {$u0 - $x1}] } }
                west  { if {$beside_y && $u1 <= $x1} { set distance [expr {$x0 - $u1}] } }
            }
            if {$distance ne "" && $distance < $gap} {
                set gap $distance
                set to $other
            }
        }
        puts [format "sizes: %-8s %-6s %10.2f  %s" $name $side $gap $to]
        set widest [expr {max($widest, $gap)}]
        if {$gap > $limit} {
            lappend failures [format "%s %s gap to the %s is %.2f um" $name $side $to $gap]
        } elseif {$gap < 0.0} {
            lappend failures [format "%s overlaps the %s on its %s side" $name $to $side]
        }
    }
}
puts [format "sizes: widest channel %.2f um against %s um" $widest $limit]

if {$::env(SIZES_NOTE) ne ""} {
    puts "sizes: note: $::env(SIZES_NOTE)"
}
if {[llength $failures]} {
    puts "CHECK floorplan-sizes: FAIL [join $failures {; }]"
    exit 1
}
puts "CHECK floorplan-sizes: PASS"
