# Top power grid

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells in the spine: Metal1 rails up to TopMetal1 straps, which
# meet the TopMetal2 straps that cross the whole die. The supply enters on
# TopMetal2, so its straps are the pins.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
# The TopMetal2 straps are fed only at the die edges and carry the
# partitions' current too: at 2.2 um, VDD dropped 18.2 mV (1.518%) in t18,
# nearly all of it along the straps (about 700 squares of 0.0145 ohm each
# from an edge to the spine). At 6 um that part falls to about a third.
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 11.7 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join each partition's TopMetal1 supply pins from the TopMetal2 straps above them.
define_pdn_grid -macro -name partitions -cells lmu_quad -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
