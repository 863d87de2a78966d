# Fault case: spare cluster 17 removed with its tie nets
set block [ord::get_db_block]
set cluster {}
foreach inst [$block getInsts] {
    if {[string match spare_017_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend cluster $inst
    }
}
foreach net [$block getNets] {
    if {[string match spare_017_* [$net getName]]} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}
foreach inst $cluster {
    odb::dbInst_destroy $inst
}
