# Fault for clock_report: four delay cells ahead of the clock pin of one capture flop of lane 2

set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set flop [sta::sta_to_db_inst [get_cells {g_lane[2].u_lane.rise_data[0]*}]]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
    set cell [odb::dbInst_create $block $delay_cell fault_delay_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block fault_delay_net_$stage]
    [$cell findITerm X] connect $net
}
$clock_pin connect $net
