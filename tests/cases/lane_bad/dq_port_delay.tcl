# Fault for lane_report: four delay cells between dq_out[17] of lane 2 and its driver

set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set port [sta::sta_to_db_port [get_ports {dq_out[17]}]]
set net [$port getNet]
# The flow keeps the lane's port nets from repair, which also bars edits here
$net setDoNotTouch 0
foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
        lassign [[$pin getInst] getLocation] x y
    }
}
$port disconnect
for {set stage 0} {$stage < 4} {incr stage} {
    set cell [odb::dbInst_create $block $delay_cell fault_delay_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block fault_delay_net_$stage]
    [$cell findITerm X] connect $net
}
$port connect $net
