# Partition instances in synthesis

# Drop every parameter that the front end leaves on the lmu_quad instances.
# The hardened partition has none, and the netlist readers of the later
# stages refuse a parameterized macro instance.
set dump [tee -q -s result.string dump t:lmu_quad]
set parameters {}
foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
  lappend parameters $name
}
foreach name [lsort -unique $parameters] {
  setparam -unset $name t:lmu_quad
}
puts "Partition instances: [llength [lsort -unique $parameters]] parameters removed"
