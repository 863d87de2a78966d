# Last eco stage: macro outputs near their capacitance limit, on the
# parasitics that eco_extract_signoff.tcl wrote for ECO_INPUT under ECO_STEM
#
# Sign-off holds a pin's load to its limit with the larger of its rise and fall
# capacitance, while the timer of the repair rounds compares one of them. So
# an SRAM output can pass every round and still be over its limit in sign-off
# (run 25: 64.33 fF against 64). Each macro output whose load reaches 97% of
# the limit gets a buf_4 beside its pin, and only the nets that this changes
# are routed again. A layout without such an output is kept as it is.

set results $::env(RESULTS_DIR)
set stem $::env(ECO_STEM)
set output $::env(ECO_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram
read_db $::env(ECO_INPUT)
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route.tcl

set ::env(FLOW_TIMING) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/kulan_ddrc.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_spef $results/${stem}_slow.spef

# Limit of the macro outputs, the least in the macro's Liberty
set channel [open $sram]
set liberty [read $channel]
close $channel
set limits [lmap {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.]+)} $liberty] {set value}]
if {![llength $limits]} {
    utl::error FLW 974 "no max_capacitance in $sram"
}
set limit [tcl::mathfunc::min {*}$limits]
set threshold [expr {0.97 * $limit}]

# Outputs at or over the threshold
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set near {}
set worst 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        # A flat name can hold "/", which get_nets reads as a level of hierarchy
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
            utl::error FLW 975 "no timing net for [$net getName]"
        }
        sta::redirect_string_begin
        report_net -digits 5 [get_full_name $sta_net]
        set report [sta::redirect_string_end]
        if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $report -> least most]} {
            utl::error FLW 975 "no total capacitance for [$net getName]"
        }
        set worst [expr {max($worst, $most)}]
        if {$most >= $threshold} {
            lappend near [list $sta_net $iterm $most]
        }
    }
}
utl::info FLW 973 [format "ECO: %d macro outputs at 97%% of their %.1f fF limit or more, the worst %.2f fF" \
    [llength $near] [expr {$limit * 1000}] [expr {$worst * 1000}]]
if {![llength $near]} {
    utl::info FLW 963 "ECO: nothing to repair, the layout is kept as it is"
    file copy -force $::env(ECO_INPUT) $output
    write_sdc -no_timestamp [file rootname $output].sdc
    exit
}

# Every instance as routed, to find what the buffers touch
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

set count 0
foreach entry $near {
    lassign $entry sta_net iterm most
    set box [$iterm getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name ${stem}_macro_near_$count -net_name ${stem}_macro_near_net_$count
    utl::info FLW 976 [format "ECO: %s, %.2f fF, buffered at the pin" [get_full_name $sta_net] [expr {$most * 1000}]]
    incr count
}

# Only the new buffers are legalised
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets of new or moved cells are routed again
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
set route_args [list -output_drc $results/${stem}_macro_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect

write_db $output
write_sdc -no_timestamp [file rootname $output].sdc
