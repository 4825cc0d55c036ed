# Wire the scan enable of the hundredth flop of chain 2 to ctl_hold
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[2]}] getNet]
for {set position 0} {$position < 100} {incr position} {
    set flop ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set flop [$iterm getInst] }
    }
    if {$flop eq ""} { error "chain 2 has no direct scan data link after $position flops" }
    set net [[$flop findITerm Q] getNet]
}
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect [[$block findBTerm ctl_hold] getNet]
puts "case: SCE of [$flop getName] now on ctl_hold"
