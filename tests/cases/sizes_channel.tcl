# Move u_quad2 north by 10 um, which widens the channel above u_quad3
set inst [$top findInst u_quad2]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + 10 * [$top getDbUnitsPerMicron]}]
