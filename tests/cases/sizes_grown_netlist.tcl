# Add 2,000 strength-16 buffers to the synthesized netlist, as a grown RTL would without a new floorplan
set master [[$synth getDataBase] findMaster sg13g2_buf_16]
for {set index 0} {$index < 2000} {incr index} {
    odb::dbInst_create $synth $master "case_growth_$index"
}
