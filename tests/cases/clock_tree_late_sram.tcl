# u_es1's clock pin hangs behind a chain of delay cells, later than any other pin even without a tree
set block [ord::get_db_block]
set db [ord::get_db]
set sram [$block findInst u_estimate_store.u_es1.u_mem]
set pin [$sram findITerm A_CLK]
set net [$pin getNet]
$pin disconnect
set box [$sram getBBox]
for {set index 0} {$index < 120} {incr index} {
    set cell [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] late_clock_$index]
    $cell setLocation [expr {[$box xMin] + 20000 + 5000 * ($index % 40)}] [expr {[$box yMin] - 20000 - 4000 * ($index / 40)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_$index]
    [$cell findITerm X] connect $net
}
$pin connect $net
