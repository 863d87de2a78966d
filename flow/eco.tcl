# Last repairs on the routed block, timed on extracted parasitics
#
# Reads the routed database of the base variant and writes 6_1_fill.odb of the
# eco variant, which the stock final report and stream-out then take over.
# Timing uses the flow's constraints at the slow and fast corners, loaded
# together, with the forwarded clocks left out as in every flow stage.

set base $::env(ECO_BASE)
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $base/6_final.odb
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route.tcl

set ::env(FLOW_TIMING) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/kulan_ddrc.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics, scaled to each corner as sign-off reads them
read_spef -corner slow $results/eco_before_slow.spef
read_spef -corner fast $results/eco_before_fast.spef

puts "ECO: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Every instance as routed, to find what the repairs touch
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Drive-1 gates on nets of more than 400 um get their drive-2 twin. The worst
# slopes of run 8 came from such gates across a macro row.
set long_net [expr {400 * [$block getDbUnitsPerMicron]}]
set upsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] < 2} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $long_net} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL" || ![regsub {_1$} $name _2 twin]} {
            continue
        }
        set stronger [[ord::get_db] findMaster $twin]
        if {$stronger ne "NULL" && $twin ni $::env(DONT_USE_CELLS)} {
            $inst swapMaster $stronger
            incr upsized
        }
    }
}
utl::info FLW 962 "ECO: $upsized drive-1 gates on long nets made drive 2"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement

# Nets of new, moved or resized cells are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 960 "ECO: [dict size $touched] nets routed again"

global_route -end_incremental
set route_args [list -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
