# ECO 1 layout picture

set odb $::env(ECO1_PICTURE_ODB)
set out $::env(ECO1_PICTURE)
puts "picture: reading $odb"
read_db $odb

# Draw the register port's neighbourhood with the patch's cells highlighted:
# the counters and their gates in one colour, every other new cell in another.
proc save_eco_picture {out} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::clear_highlights -1
  select -type Inst -name "u_reg_port/accepted_count*" -highlight 0
  select -type Inst -name "u_reg_port/stall_count*" -highlight 0
  select -type Inst -name "u_reg_port/u_accepted_gate/*" -highlight 0
  select -type Inst -name "u_reg_port/u_stall_gate/*" -highlight 0
  select -type Inst -name "u_reg_port/eco1*" -highlight 1
  gui::clear_selections
  save_image -area $::env(ECO1_PICTURE_AREA) -width 1600 $out
  puts "picture: wrote $out"
}

gui::show "save_eco_picture $out" false
