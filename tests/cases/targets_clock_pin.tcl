# Targets case: clock pin off the spine edge

# Move clk to the middle of the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bpin [[$block findBTerm clk] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
    }
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $bpin $layer [expr {$x - 100}] [expr {[$die yMax] - 800}] [expr {$x + 100}] [$die yMax]
}
