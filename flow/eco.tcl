# One round of last repairs on the routed block, timed on extracted parasitics
#
# Reads ECO_INPUT (the routed database of the base variant, or the previous
# round's) with the parasitics that eco_extract.tcl wrote for it under the
# stem ECO_STEM, and writes ECO_OUTPUT. The last round writes 6_1_fill.odb of
# the eco variant, which the stock final report and stream-out then take over.
# Timing uses the flow's constraints at the slow and fast corners, loaded
# together, with the forwarded clocks left out as in every flow stage.
#
# Repair buffers carry no parasitics until they are routed and extracted
# (EST-0027), so a round can leave misses on the nets that it routed; the next
# round reads them extracted.

set results $::env(RESULTS_DIR)
set stem $::env(ECO_STEM)
set output $::env(ECO_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ECO_INPUT)
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route.tcl

set ::env(FLOW_TIMING) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/kulan_ddrc.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Every instance as routed, to find what the repairs touch
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Extracted parasitics, scaled to each corner as sign-off reads them. A net
# that a repair changes loses them and is timed without wire (EST-0027) until
# the next round extracts it: a second round on run 10's result read
# +0.022 ns where sign-off then read -0.080. (A placement estimate for those
# nets stopped the resizer: EST-0104 after a cell swap, GRT-0703 in
# repair_timing.)
read_spef -corner slow $results/${stem}_slow.spef
read_spef -corner fast $results/${stem}_fast.spef

puts "ECO: before ($::env(ECO_INPUT))"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# A round whose input meets every limit in its own timing leaves the layout
# as it is: it reads the extracted parasitics of that very layout.
set misses [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
if {[tcl::mathop::+ {*}$misses] == 0} {
    utl::info FLW 963 "ECO: nothing to repair, the layout is kept as it is"
    file copy -force $::env(ECO_INPUT) $output
    write_sdc -no_timestamp [file rootname $output].sdc
    exit
}
utl::info FLW 964 "ECO: setup, hold, slew, capacitance and fanout misses: $misses"

# Drive-1 gates on nets of more than 400 um get their drive-2 twin. A gate
# without a twin (nand3_1, o21ai_1 and the like) on a net of more than 150 um
# gets a buf_4 beside it that drives the wire, where its output has less than
# the ECO's setup margin or a slew over 1.5 ns: run 10 missed setup through
# two nand3_1 gates driving 70 and 85 fF, and slew where an o21ai_1 drove
# 173 fF to a lane flop. These are decided on the extracted parasitics,
# before any change. Hold delay cells keep their weak drive. Only those nets
# are touched, since every net that the ECO changes is routed again: a trial
# round that upsized 393 gates and buffered 191 on every net over 250 um
# rerouted 2,516 nets, and a 578 um net came back with three times its
# capacitance (setup -0.507 ns in sign-off).
set dbu [$block getDbUnitsPerMicron]
set upsized 0
set isolate {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] < 2} {
        continue
    }
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
    if {$length < 150} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL" || [string match *dlygate* $name]
            || ![regsub {_1$} $name _2 twin]} {
            continue
        }
        set stronger [[ord::get_db] findMaster $twin]
        if {$stronger ne "NULL"} {
            if {$length > 400 && $twin ni $::env(DONT_USE_CELLS)} {
                $inst swapMaster $stronger
                incr upsized
            }
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            utl::error FLW 969 "no timing pin for [$inst getName]"
        }
        if {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN) || [get_property $pin slew_max] > 1.5} {
            lappend isolate $net $inst
        }
    }
}
set count 0
foreach {net inst} $isolate {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${stem}_drive_$count -net_name ${stem}_drive_net_$count
    incr count
}
utl::info FLW 962 "ECO: $upsized drive-1 gates on long nets made drive 2, $count without a twin buffered"

# A macro's output pin cannot be resized, and repair_design buffered no net
# of one on extracted parasitics: in run 17 two SRAM B_DOUT nets stayed at
# 67.6 and 66.5 fF (limit 64 fF) through rounds 2 and 3. Each macro output
# over its capacitance limit at either corner gets a buf_4 beside the pin,
# which then drives the wire.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set capacitance_report [sta::redirect_string_end]
set macro_nets [dict create]
foreach line [split $capacitance_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    dict set macro_nets [[$iterm getNet] getName] $iterm
}
set macro_count 0
dict for {name iterm} $macro_nets {
    set box [$iterm getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name ${stem}_macro_drive_$macro_count -net_name ${stem}_macro_drive_net_$macro_count
    incr macro_count
}
utl::info FLW 970 "ECO: $macro_count macro outputs over their capacitance limit buffered"

# Strobe trees: the tool's tree puts each falling-edge capture flop behind a
# clone of one inverter, and in the crowded strip along the south edge some
# clones sit 30 to 50 um from their flops, whose clock then arrives last (run
# 17: lane 2's strobe skew 0.041 ns at the slow corner, release 1.1 0.030).
# The clone in front of the latest falling-edge sink becomes one size
# stronger (inv_2, then inv_4), one at a time, up to 16 swaps in a tree while
# the latest sink is a falling-edge one; the swaps stay only if the tree's
# skew fell. A later round starts from the sizes that an earlier one left:
# on run 17's layout the second round found lane 2's latest sink behind a
# clone that the first had already made inv_2, and stopped there (0.031 ns
# in the clock report, release 1.1 0.030). Latency is counted as the clock
# report counts it: the flop's clock arrival less that of the triggering edge
# at the port. On run 17's routed layout, with sign-off's parasitics, this
# made 49 swaps and took lanes 2, 3 and 4 from 0.046, 0.037 and 0.019 ns to
# 0.027, 0.023 and 0.014 ns in this timing.
proc eco_strobe_latencies {clock} {
    set port [lindex [get_property [lindex [get_clocks $clock] 0] sources] 0]
    set sinks {}
    foreach edge {rise fall} {
        set start [get_property $port arrival_max_$edge]
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            lappend sinks [list [expr {[get_property $pin arrival_max_rise] - $start}] $pin $edge]
        }
    }
    return [lsort -real -index 0 $sinks]
}

proc eco_skew {sinks} {
    expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}
}

set ::eco_inverter_steps {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4}
set strobe_swaps 0
foreach clock [get_clocks dqs_in_*] {
    set name [get_name $clock]
    set sinks [eco_strobe_latencies $name]
    set first [eco_skew $sinks]
    set swapped {}
    for {set swap 0} {$swap < 16} {incr swap} {
        lassign [lindex $sinks end] latency pin edge
        if {$edge ne "fall"} {
            break
        }
        set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set inverter NULL
        foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set inverter [$iterm getInst]
            }
        }
        if {$inverter eq "NULL" || ![dict exists $::eco_inverter_steps [[$inverter getMaster] getName]]} {
            break
        }
        set cell [get_cells [$inverter getName]]
        lappend swapped [list $cell [[$inverter getMaster] getName]]
        replace_cell $cell [lindex [get_lib_cells */[dict get $::eco_inverter_steps [[$inverter getMaster] getName]]] 0]
        set sinks [eco_strobe_latencies $name]
    }
    # Kept only if the tree's skew fell
    if {[eco_skew $sinks] > $first - 0.001} {
        foreach entry [lreverse $swapped] {
            lassign $entry cell master
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
        set swapped {}
        set sinks [eco_strobe_latencies $name]
    }
    incr strobe_swaps [llength $swapped]
    utl::info FLW 971 [format "ECO: %s skew %.3f ns, %.3f ns after %d swaps" $name $first [eco_skew $sinks] [llength $swapped]]
}
utl::info FLW 972 "ECO: $strobe_swaps strobe tree inverters made one size stronger"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Cells that the repairs left as they were stay where they are: only new and
# resized cells are legalised, so that few nets beyond the repaired ones are
# routed again.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
utl::info FLW 961 "ECO: [llength $locked] unchanged cells held in place during legalisation"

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
set route_args [list -output_drc $results/${stem}_route_drc.rpt -droute_end_iter 64 -verbose 1]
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

write_db $output
write_sdc -no_timestamp [file rootname $output].sdc
