# Hold open the partition's root clock gate and the clock gates of its queue entries
/^ *sg13g2_slgcp_1 .*u_root_gate/ { root = 1 }
/^ *sg13g2_slgcp_1 .*(u_root_gate|_queue\.g_entry\[[0-9]+\]\.u_gate)/ { inside = 1 }
inside && /\.GATE\(/ { sub(/\.GATE\([^)]*\)/, ".GATE(1'b1)"); inside = 0; edited++ }
{ print }
END {
    if (!root || edited < 2) { print "no root or queue clock gate found" > "/dev/stderr"; exit 1 }
    print edited " clock gates held open" > "/dev/stderr"
}
