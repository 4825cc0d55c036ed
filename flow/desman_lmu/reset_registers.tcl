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
