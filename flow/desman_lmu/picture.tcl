# Layout pictures

set odb $::env(TOP_PICTURE_ODB)
set out $::env(TOP_PICTURE)
if {![info exists ::env(TOP_PICTURE_WIDTH)]} {
  set ::env(TOP_PICTURE_WIDTH) 1600
}
puts "picture: reading $odb"
read_db $odb

# Draw the whole die with cells, pins and regions, and with the supply nets
# hidden, so that the placement reads.
proc save_pictures {out} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(TOP_PICTURE_WIDTH) $out
  puts "picture: wrote $out"
}

gui::show "save_pictures $out" false
