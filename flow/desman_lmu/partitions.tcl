# Partition placement

source $::env(DESIGN_DIR)/spine.tcl

set geometry [spine_geometry]
set block [ord::get_db_block]

# Mirror the west pair, so that the pins of every copy face the spine.
set orientation {u_quad0 MY u_quad1 MY u_quad2 R0 u_quad3 R0}

# place every lmu_quad instance in its quadrant
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lmu_quad"} {
    continue
  }
  set name [$inst getName]
  lassign [dict get $geometry $name] llx lly
  place_macro -macro_name $name -location [list $llx $lly] -orientation [dict get $orientation $name] -exact
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at (%.2f, %.2f) %s" $name $llx $lly [dict get $orientation $name]]
  incr placed
}
if {$placed != 4} {
  error "Expected four lmu_quad instances, found $placed."
}
