# Gate case: an unconnected supply pin

# Cut the array supply of one SRAM
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm VDDARRAY!] disconnect
        break
    }
}
