# Hand-off abstract read-back

set level $::env(READ_LEVEL)
set folder $::env(READ_FOLDER)
set corner $::env(READ_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc stop {message} {
    puts "CHECK readback: FAIL $message"
    exit 1
}

# Read the LEF over the kit's technology LEF
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $folder/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { stop "$level.lef holds no macro $level" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signal 0
set supply 0
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} { incr supply } else { incr signal }
}
set pins [expr {$signal + $supply}]
puts [format "readback: %s.lef: macro %s, class %s, %.2f x %.2f um, %d signal and %d supply pins" $level $level \
    [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $signal $supply]
if {$signal == 0 || $supply == 0} { stop "$level.lef has $signal signal and $supply supply pins" }

# Read the Liberty of the corner and count its pins bit by bit
read_liberty $folder/${level}_$corner.lib
set library [lindex [get_libs $level] 0]
if {$library eq ""} { stop "${level}_$corner.lib holds no library $level" }
set cell [$library find_liberty_cell $level]
if {$cell eq "NULL"} { stop "${level}_$corner.lib holds no cell $level" }
set bits 0
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            $members next
            incr bits
        }
        $members finish
    } else {
        incr bits
    }
}
$ports finish
puts "readback: ${level}_$corner.lib: cell $level, $bits pins"

# Compare the two views' pins
if {$bits != $pins} { stop "${level}_$corner.lib has $bits pins and $level.lef $pins" }
puts "readback: $level abstract at $corner read"
