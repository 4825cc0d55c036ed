# Die and core of desman_lmu

source $::env(DESIGN_DIR)/spine.tcl

# size the die around the four partitions and the spine
set geometry [spine_geometry]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" {*}[dict get $geometry die]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" {*}[dict get $geometry core]]

# report the outline
lassign [dict get $geometry spine] spine_llx - spine_urx -
lassign [dict get $geometry west_channel] - channel_lly - channel_ury
lassign [dict get $geometry u_quad0] quad_llx quad_lly quad_urx quad_ury
puts [format "Partition lmu_quad: %.2f x %.2f um" [expr {$quad_urx - $quad_llx}] [expr {$quad_ury - $quad_lly}]]
puts "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
puts [format "Spine %.2f um, channels %.2f um" [expr {$spine_urx - $spine_llx}] [expr {$channel_ury - $channel_lly}]]
