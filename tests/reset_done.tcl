# Core reset against the register port's done edge

set check reset-done-$::env(DONE_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc stop {message} {
    puts "CHECK $::check: FAIL $message"
    exit 1
}

# load one corner
set libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libs $::env(DONE_CORNER)]} {
    stop "unknown corner $::env(DONE_CORNER)"
}
foreach lib [concat [dict get $libs $::env(DONE_CORNER)] $::env(DONE_QUAD_LIB)] {
    if {![file exists $lib]} {
        stop "missing $lib"
    }
    read_liberty $lib
}
foreach file [list $::env(DONE_ODB) $::env(DONE_SPEF)] {
    if {![file exists $file]} {
        stop "missing $file"
    }
}
puts "reset-done: $::env(DONE_ODB) with $::env(DONE_SPEF)"
read_db $::env(DONE_ODB)
read_spef $::env(DONE_SPEF)

# Constrain clk as sign-off does, with rst_n's assertion launched at the clock edge. The block's own
# constraints bound rst_n and drop its hold check, which this check must not inherit.
create_clock -name clk -period $::env(DONE_PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports rst_n]
set_input_delay 0 -clock clk [get_ports rst_n]

# find the acknowledge flops and the read register
proc register_cells {pattern} {
    set cells {}
    foreach cell [get_cells -quiet $pattern] {
        if {[get_pins -quiet [get_full_name $cell]/CLK] ne "" && [get_pins -quiet [get_full_name $cell]/D] ne ""} {
            lappend cells $cell
        }
    }
    return $cells
}
set level [register_cells u_reg_port*ack_level*]
set ack [register_cells u_reg_port*ack_taken*]
set hold [register_cells u_reg_port*read_hold*]
if {[llength $level] != 1} {
    stop "found [llength $level] acknowledge level registers, expected 1"
}
set level_d [get_pins [get_full_name [lindex $level 0]]/D]

# The acknowledge level crosses to reg_clk, so no clear pin may reach its input.
sta::set_preset_clr_arcs_enabled 1
set cleared [find_timing_paths -from [get_ports rst_n] -to $level_d -path_delay max -group_path_count 1]
if {[llength $cleared] != 0} {
    set through "no clear pin"
    foreach pin [[[lindex $cleared 0] path] pins] {
        if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
            set through [get_full_name $pin]
            break
        }
    }
    stop [format "rst_n reaches the acknowledge level's input %s through %s, arrival %.3f ns" \
              [get_full_name $level_d] $through [sta::time_sta_ui [[lindex $cleared 0] data_arrival_time]]]
}
puts "reset-done: no path from rst_n to [get_full_name $level_d]"

if {[llength $ack] != 1} {
    stop "found [llength $ack] acknowledge flops that sample DONE, expected 1"
}
if {[llength $hold] != 32} {
    stop "found [llength $hold] read_hold registers, expected 32"
}
set ack_d [get_pins [get_full_name [lindex $ack 0]]/D]
set hold_d {}
foreach cell $hold {
    lappend hold_d [get_pins [get_full_name $cell]/D]
}
puts "reset-done: acknowledge taken by [get_full_name [lindex $ack 0]], read register [llength $hold] bits"

# Time rst_n's assertion through the clear pins, with its exceptions taken off. The acknowledge is
# taken from the engine DONE_ACK_EDGES edges after the done edge that loads read_hold.
set ack_edges $::env(DONE_ACK_EDGES)
if {$ack_edges != 1} {
    set_multicycle_path $ack_edges -setup -from [get_ports rst_n] -to $ack_d
}

# latest change at the acknowledge's input
set late [find_timing_paths -from [get_ports rst_n] -to $ack_d -path_delay max -group_path_count 1]
if {[llength $late] != 1} {
    stop "no timed path from rst_n to [get_full_name $ack_d]"
}
set late_slack [sta::time_sta_ui [[lindex $late 0] slack]]
puts [format "reset-done: rst_n to the acknowledge, %d edges after the done edge: arrival %.3f ns, setup slack %.3f ns" \
          $ack_edges [sta::time_sta_ui [[lindex $late 0] data_arrival_time]] $late_slack]

# earliest change at the read register's inputs
set early [find_timing_paths -from [get_ports rst_n] -to $hold_d -path_delay min -group_path_count 1 \
               -endpoint_path_count 1]
if {[llength $early] == 0} {
    stop "no timed path from rst_n to read_hold"
}
set early_slack [sta::time_sta_ui [[lindex $early 0] slack]]
puts [format "reset-done: rst_n to read_hold: earliest arrival %.3f ns at %s, hold slack %.3f ns" \
          [sta::time_sta_ui [[lindex $early 0] data_arrival_time]] [get_full_name [[lindex $early 0] pin]] $early_slack]

# A reset that changes read_hold inside the done edge's window must also reach the acknowledge
# before it samples.
set margin [expr {$late_slack + $early_slack}]
puts [format "reset-done: margin %.3f ns" $margin]
if {$margin <= 0} {
    stop [format "a core reset can change read_hold at the done edge and still leave the acknowledge set, margin %.3f ns" $margin]
}
puts "CHECK $check: PASS"
