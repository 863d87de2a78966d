# clk_core insertion delay and skew of a database with a clock tree, slow corner (openroad)
#   CLOCK_DB  database, default the flow's globally routed one

set database build/flow/results/ihp-sg13g2/kulan_ddrc/base/5_1_grt.odb
if {[info exists ::env(CLOCK_DB)]} {
    set database $::env(CLOCK_DB)
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $database

set ::env(FLOW_TIMING) 1
read_sdc constraints/kulan_ddrc.sdc
source $platform/setRC.tcl
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]

# Latency and skew at the flops and at the SRAM clock pins
report_clock_latency
report_clock_skew
