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

proc area {block master} {
    return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

# Find the scan twin of a plain flop, the way the floorplan sizes it
proc scan_cost {block master} {
    if {![regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> base]} { return 0.0 }
    set twin [[$block getDataBase] findMaster sg13g2_s$base]
    if {$twin eq "NULL"} {
        puts "CHECK floorplan-sizes: FAIL [$master getName] has no scan twin"
        exit 1
    }
    return [expr {[area $block $twin] - [area $block $master]}]
}

proc filler {master} {
    return [expr {[$master isFiller] || [regexp -nocase {fill|decap} [$master getName]]}]
}

# Read the synthesized netlist and the floorplan's core
set synth [load $::env(SIZES_SYNTH_ODB)]
puts "sizes: synthesized netlist $::env(SIZES_SYNTH_ODB)"
if {[info exists ::env(SIZES_SYNTH_EDIT)]} {
    puts "sizes: applying $::env(SIZES_SYNTH_EDIT)"
    source $::env(SIZES_SYNTH_EDIT)
}
set floorplan [load $::env(SIZES_FLOORPLAN_ODB)]
puts "sizes: floorplan $::env(SIZES_FLOORPLAN_ODB)"
set growth $::env(SIZES_GROWTH)
if {![string is double -strict $growth] || $growth < 0.0 || $growth >= 1.0} {
    puts "CHECK floorplan-sizes: FAIL the floorplan's growth allowance reads '$growth', not a fraction"
    exit 1
}

# Measure the floorplan figure: synthesized cells at the area of their scan twins, with the floorplan's
# growth allowance, and the SRAMs over the core
set synth_area 0.0
set scan_area 0.0
set sram_area 0.0
set synth_cells {}
foreach inst [$synth getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [area $synth $master]}]
        continue
    }
    set synth_area [expr {$synth_area + [area $synth $master]}]
    set scan_area [expr {$scan_area + [scan_cost $synth $master]}]
    dict set synth_cells [$inst getName] $master
}
set core [$floorplan getCoreArea]
set core_width [microns $floorplan [$core dx]]
set core_height [microns $floorplan [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {[dict size $synth_cells] == 0 || $sram_area == 0.0 || $core_area == 0.0} {
    puts "CHECK floorplan-sizes: FAIL the synthesized netlist holds no cells or no SRAMs, or the floorplan no core"
    exit 1
}
set allowance [expr {($synth_area + $scan_area) * $growth}]
set planned [expr {100.0 * ($synth_area + $scan_area + $allowance + $sram_area) / $core_area}]
set target $::env(SIZES_UTILIZATION)
set tolerance $::env(SIZES_TOLERANCE)
puts [format "sizes: %d synthesized cells %.0f um2, scan twins add %.0f um2, %.0f%% growth allowance %.0f um2, SRAMs %.0f um2" \
    [dict size $synth_cells] $synth_area $scan_area [expr {$growth * 100}] $allowance $sram_area]
puts [format "sizes: floorplan core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
puts [format "sizes: floorplan utilization %.2f%% against %s%% +- %s" $planned $target $tolerance]
if {abs($planned - $target) > $tolerance} {
    lappend failures [format "floorplan utilization %.2f%% is outside %s%% +- %s" $planned $target $tolerance]
}

# Sort every cell of the later database into what it adds to the synthesized netlist
# Cells that the flow adds are known by the instance name prefixes of its scripts and of the resizer,
# ties, delay cells and diodes by their cell names.
set quad [load $::env(SIZES_QUAD_ODB)]
set stage $::env(SIZES_QUAD_STAGE)
puts "sizes: $stage partition $::env(SIZES_QUAD_ODB)"
set classes {
    {clock name {^(clock_|clkbuf_|clkinv_|clkload)}}
    {hold cell {^sg13g2_dlygate}}
    {hold name {^hold\d+$}}
    {tie cell {^sg13g2_tie(hi|lo)}}
    {diode cell {^sg13g2_antenna}}
    {diode name {^ANTENNA_}}
    {port name {^(input|output)\d+$}}
    {scan name {^scan_(enable|out_buffer)_\d+$}}
    {sram name {^sram_input_buffer_\d+$}}
    {repair name {^(place|rebuffer|wire|fanout|split|max_cap|max_length|gain|clone)\d+$}}
}
set growth_cells {}
set growth_area {}
set rules {}
foreach class {clock hold tie diode port scan sram repair resized removed fill} {
    dict set growth_cells $class 0
    dict set growth_area $class 0.0
}
foreach rule $classes {
    lassign $rule class kind pattern
    dict lappend rules $class "$kind $pattern"
}
proc add {class cells amount} {
    dict incr ::growth_cells $class $cells
    dict set ::growth_area $class [expr {[dict get $::growth_area $class] + $amount}]
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set unclassified {}
foreach inst [$quad getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set size [area $quad $master]
    if {[filler $master]} {
        add fill 1 $size
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    set cell_area [expr {$cell_area + $size}]
    incr cells

    # charge a synthesized cell only for what resizing changed beyond its scan twin
    if {[dict exists $synth_cells $name]} {
        set original [dict get $synth_cells $name]
        set change [expr {$size - [area $synth $original] - [scan_cost $synth $original]}]
        if {abs($change) > 1e-6} { add resized 1 $change }
        dict unset synth_cells $name
        continue
    }
    set found ""
    foreach rule $classes {
        lassign $rule class kind pattern
        set subject [expr {$kind eq "cell" ? [$master getName] : $name}]
        if {[regexp $pattern $subject]} {
            set found $class
            break
        }
    }
    if {$found eq ""} {
        lappend unclassified "$name ([$master getName])"
        continue
    }
    add $found 1 $size
}
dict for {name master} $synth_cells {
    add removed 1 [expr {-[area $synth $master] - [scan_cost $synth $master]}]
}

set quad_core [$quad getCoreArea]
if {[$quad_core dx] != [$core dx] || [$quad_core dy] != [$core dy]} {
    lappend failures [format "the %s core %.2f x %.2f um differs from the floorplan's" $stage \
        [microns $quad [$quad_core dx]] [microns $quad [$quad_core dy]]]
}
if {$cells == 0 || $macro_area == 0.0} {
    puts "CHECK floorplan-sizes: FAIL the $stage partition holds no cells or no SRAMs"
    exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "sizes: %s utilization %.2f%% (%d cells %.0f um2, SRAMs %.0f um2), reported, not held" \
    $stage $utilization $cells $cell_area $macro_area]

# Report the growth over the synthesized netlist with its scan twins
set titles {
    clock "clock tree buffers" hold "hold delay cells" tie "tie cells" diode "antenna diodes"
    port "port buffers" scan "scan enable and scan-out buffers" sram "SRAM input buffers"
    repair "repair buffers" resized "resized synthesized cells" removed "removed synthesized cells"
}
dict set rules resized [list "synthesized name, other cell than its scan twin"]
dict set rules removed [list "synthesized name, missing"]
puts [format "sizes: %-34s %7s %10s %7s  %s" "$stage growth" cells um2 points rule]
set total_cells 0
set total_area 0.0
dict for {class title} $titles {
    set amount [dict get $growth_area $class]
    puts [format "sizes: %-34s %7d %10.0f %+7.2f  %s" $title [dict get $growth_cells $class] $amount \
        [expr {100.0 * $amount / $core_area}] [join [dict get $rules $class] " or "]]
    switch $class {
        resized {}
        removed { incr total_cells -[dict get $growth_cells $class] }
        default { incr total_cells [dict get $growth_cells $class] }
    }
    set total_area [expr {$total_area + $amount}]
}
puts [format "sizes: %-34s %7d %10.0f %+7.2f  against the allowance of %+.2f" total $total_cells $total_area \
    [expr {100.0 * $total_area / $core_area}] [expr {100.0 * $allowance / $core_area}]]
puts [format "sizes: %-34s %7d %10.0f %7s  %s" "fill, left out" [dict get $growth_cells fill] \
    [dict get $growth_area fill] "" "filler cell or a cell name with fill or decap"]

# Demand that every cell is sorted and that the table adds up to the measured area
if {[llength $unclassified]} {
    lappend failures "[llength $unclassified] added cells fit no class, for example [join [lrange $unclassified 0 4] {, }]"
}
set expected [expr {$synth_area + $scan_area + $total_area}]
if {abs($expected - $cell_area) > 1.0} {
    lappend failures [format "the growth table gives %.0f um2 of cells, the %s partition holds %.0f um2" \
        $expected $stage $cell_area]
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
