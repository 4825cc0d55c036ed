# Reset distribution registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# Move each partition's reset register beside its rst_n pin, on the spine
# side. Detailed placement legalizes it.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lmu_quad"} {
    continue
  }
  set pin [$inst findITerm rst_n]
  set net [$pin getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![string match sg13g2_dfrbp* [[$driver getMaster] getName]]} {
    error "reset_registers: [$inst getName]/rst_n is not driven by a register"
  }
  if {[llength [$net getITerms]] != 2} {
    error "reset_registers: [$net getName] drives more than [$inst getName]"
  }

  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$driver getMaster] getWidth]
  set offset [expr {10 * $dbu}]
  if {$pin_x < $die_centre} {
    set x [expr {$pin_x + $offset}]
  } else {
    set x [expr {$pin_x - $offset - $width}]
  }
  # Take it out of any fence that it joined with its neighbours.
  if {[$driver getGroup] ne "NULL"} {
    [$driver getGroup] removeInst $driver
  }
  $driver setLocation $x $pin_y
  puts "reset_registers: [$driver getName] at [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}] um, beside [$inst getName]/rst_n"
  incr moved
}
if {$moved != 4} {
  error "reset_registers: moved $moved registers, expected 4"
}

# Move the core reset synchronizer beside the rst_n pin
# In h2 it stood 1,331 um from the pin, at its loads, and the port drove
# that distance alone on Metal2 and Metal3, the level's worst estimate
# (1.246 of the extracted delay). With the synchronizer at the pin, the
# long wire is core_rst_n, which has a whole cycle and gets repeaters.
set rst_pin [$block findBTerm rst_n]
set pin_box [$rst_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set synchronizer {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset/* [$inst getName]]} {
    lappend synchronizer $inst
  }
}
set port_loads {}
foreach iterm [[$rst_pin getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads [$iterm getInst]
  }
}
set buffer [lindex $port_loads 0]
if {[llength $port_loads] != 1 || ![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
  error "reset_registers: rst_n has no single port buffer"
}
foreach load [pin_cone_loads $buffer] {
  if {$load eq "port" || $load ni $synchronizer} {
    error "reset_registers: the rst_n port buffer drives [expr {$load eq "port" ? "a port" : [$load getName]}] outside u_core_reset"
  }
}
if {[llength $synchronizer] < 3} {
  error "reset_registers: u_core_reset has [llength $synchronizer] cells"
}
set core [$block getCoreArea]
set x [expr {$pin_x + 10 * $dbu}]
set y [expr {[$core yMin] + 4 * $dbu}]
foreach inst [list $buffer {*}$synchronizer] {
  pin_cone_join $inst $x $y
  $inst setLocation $x $y
  set x [expr {$x + [[$inst getMaster] getWidth] + $dbu}]
}
puts "reset_registers: rst_n's buffer and the [llength $synchronizer] cells of u_core_reset at\
  [expr {double($pin_x) / $dbu + 10}] [expr {double($y) / $dbu}] um, beside rst_n"

# Repeat core_rst_n towards its loads
# The repeaters stand at most 500 um apart, the length up to which the RC
# rows hold a net's delay within 0.01 ns (set-up, RC rows).
set source_net {}
foreach inst $synchronizer {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "core_rst_n"} {
      set source_net [$iterm getNet]
      set source [$inst getLocation]
    }
  }
}
if {$source_net eq {}} {
  error "reset_registers: u_core_reset drives no net core_rst_n"
}
set sum_x 0.0
set sum_y 0.0
set loads {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
    lassign [$iterm getAvgXY] found load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
  }
}
set target_x [expr {round($sum_x / [llength $loads])}]
set target_y [expr {round($sum_y / [llength $loads])}]
lassign $source source_x source_y
set distance [expr {abs($target_x - $source_x) + abs($target_y - $source_y)}]
set repeaters [expr {int(ceil($distance / (500.0 * $dbu)))}]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set net $source_net
for {set index 1} {$index <= $repeaters} {incr index} {
  # walk up first, then across
  set along [expr {$distance * $index / double($repeaters)}]
  set rise [expr {abs($target_y - $source_y)}]
  if {$along <= $rise} {
    set x $source_x
    set y [expr {$source_y + ($target_y > $source_y ? 1 : -1) * $along}]
  } else {
    set x [expr {$source_x + ($target_x > $source_x ? 1 : -1) * ($along - $rise)}]
    set y $target_y
  }
  set repeater [odb::dbInst_create $block $master core_reset_repeater$index]
  set next [odb::dbNet_create $block core_rst_n_repeated$index]
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $next
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  pin_cone_join $repeater $x $y
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set net $next
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
puts [format "reset_registers: core_rst_n runs %.0f um to the centre of its %d loads through %d repeaters" \
  [expr {$distance / double($dbu)}] [llength $loads] $repeaters]
