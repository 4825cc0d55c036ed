# Clock tree case: u_quad2 clocked late

# Insert four delay cells between the leaf driver and the clock pin of u_quad2
set block [ord::get_db_block]
set clock_pin [[$block findInst u_quad2] findITerm clk]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$clock_pin getAvgXY] found x y
$clock_pin disconnect
for {set stage 0} {$stage < 4} {incr stage} {
    set cell [odb::dbInst_create $block $master clock_tree_case_delay$stage]
    $cell setLocation [expr {$x - [$master getWidth]}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_tree_case_net$stage]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "case: u_quad2/clk now behind four sg13g2_dlygate4sd3_1 on [[$clock_pin getNet] getName]"
