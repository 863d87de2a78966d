# Worst paths of a placed or routed database at the slow corner (openroad)
#   REPORT_DB   database, default the flow's placed one
#   REPORT_COUNT  number of endpoints, default 20

set database build/flow/results/ihp-sg13g2/kulan_ddrc/base/3_place.odb
if {[info exists ::env(REPORT_DB)]} {
    set database $::env(REPORT_DB)
}
set count 20
if {[info exists ::env(REPORT_COUNT)]} {
    set count $::env(REPORT_COUNT)
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram
read_db $database

set ::env(FLOW_TIMING) 1
read_sdc constraints/kulan_ddrc.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout} -digits 2
