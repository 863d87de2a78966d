# Placed kulan_ddrc against its floorplan and scan targets (openroad, from the project root)
#   CHECK_DB     placed database (default: the flow's 3_place.odb)
#   CHECK_FAULT  optional Tcl file sourced after loading, to show that a fault is caught

set database build/flow/results/ihp-sg13g2/kulan_ddrc/base/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set ::env(FLOW_DIR) [file normalize flow]
source flow/scan_domains.tcl

set ::misses 0
proc miss {message} {
    puts "MISS: $message"
    incr ::misses
}

proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        miss $message
    }
}

if {[catch {read_db $database} error]} {
    puts "MISS: cannot read $database: $error"
    puts "FLOORPLAN FAIL"
    exit 1
}
if {[info exists ::env(CHECK_FAULT)]} {
    source $::env(CHECK_FAULT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# Flow settings
proc setting {file name} {
    set text [read [set channel [open $file]]][close $channel]
    if {![regexp -line "^\\s*(?:export\\s+|set\\s+(?:::)?)$name\\s*=?\\s*(\\S+)" $text -> value]} {
        miss "$file sets no $name"
        return {}
    }
    return $value
}
set target_utilization [setting flow/outline.tcl target_utilization]
set channel_width [setting flow/outline.tcl channel_width]
set halo [setting flow/floorplan.tcl macro_halo]
check {$target_utilization == 0.53} "target utilization is $target_utilization, not 0.53"
check {[setting flow/outline.tcl aspect_ratio] == 1.5} "aspect ratio setting is not 3:2"
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [setting flow/config.mk $name]
    check {$layer in $layers} "$name is $layer, outside Metal1 to Metal5"
}
set pdn [read [set channel [open flow/pdn.tcl]]][close $channel]
check {[regexp -- {-pins TopMetal1\s*$} [lindex [regexp -inline -line {define_pdn_grid -name core.*$} $pdn] 0]]} \
    "the core grid does not put its supply pins on TopMetal1 alone"

# Outline and utilization
set die [$block getDieArea]
check {abs($core_width - 2100.48) < 0.005 && abs($core_height - 1402.38) < 0.005} \
    [format "core %.2f x %.2f um is not the frozen 2100.48 x 1402.38 um" $core_width $core_height]
check {abs([$die dx] / $dbu - 2120.64) < 0.005 && abs([$die dy] / $dbu - 1425.06) < 0.005} \
    [format "die %.2f x %.2f um is not the frozen 2120.64 x 1425.06 um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
set aspect [expr {$core_width / $core_height}]
check {abs($aspect - 1.5) < 0.05} [format "core aspect %.3f is not 3:2" $aspect]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
    check {[$inst isPlaced]} "[$inst getName] is not placed"
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
    $utilization $cell_area $macro_area $core_width $core_height]
check {$utilization >= 49.0 && $utilization <= 58.0} [format "utilization %.1f%% is outside 49%% to 58%%" $utilization]

# Macros: rows from south to north, west SRAM first
set expected {
    RL0 {0 0 MX} RL1 {0 1 MX}
    WL0 {1 0 R0} WL1 {1 1 R0}
    Q2 {2 0 MX} Q3 {2 1 MX}
    Q0 {3 0 R0} Q1 {3 1 R0}
}
set found [dict create]
foreach inst $macros {
    set path [string map {\\ {} . /} [$inst getName]]
    set label ""
    if {[regexp {u_queue/(?:g_rank\[([0-3])\]/u_sram|u_sram_([0-3]))/u_memory$} $path -> rank other]} {
        set label Q$rank$other
    } elseif {[regexp {u_line/u_write_sram_([01])/u_memory$} $path -> index]} {
        set label WL$index
    } elseif {[regexp {u_line/u_read_sram_([01])/u_memory$} $path -> index]} {
        set label RL$index
    }
    if {$label eq "" || [[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        miss "macro [$inst getName] ([[$inst getMaster] getName]) is not one of the eight SRAMs"
        continue
    }
    dict set found $label $inst
}
set rows {}
set row_bottom {}
dict for {label place} $expected {
    if {![dict exists $found $label]} {
        miss "no SRAM $label"
        continue
    }
    lassign $place row column orientation
    set inst [dict get $found $label]
    set box [$inst getBBox]
    check {[$inst getOrient] eq $orientation} "$label is [$inst getOrient], not $orientation"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$label is [$inst getPlacementStatus], not fixed"
    foreach coordinate [list [$box xMin] [$box yMin]] {
        check {$coordinate % 5 == 0} "$label is off the 5 nm manufacturing grid"
    }
    dict lappend rows $row [list $column $box $label]
}
dict for {row members} $rows {
    if {[llength $members] != 2} {
        continue
    }
    lassign [lsort -index 0 $members] west east
    lassign $west - west_box west_label
    lassign $east - east_box east_label
    check {abs([$west_box xMin] / $dbu - $core_x) < 1.0} "$west_label is not against the west core edge"
    check {[$west_box yMin] == [$east_box yMin]} "$west_label and $east_label are not in one row"
    set channel [expr {([$east_box xMin] - [$west_box xMax]) / $dbu}]
    check {abs($channel - $channel_width) < 5.0} [format "channel of %.1f um beside $west_label" $channel]
    dict set row_bottom $row [$west_box yMin]
}
if {[dict size $row_bottom] == 4} {
    check {[dict get $row_bottom 0] < [dict get $row_bottom 1] && [dict get $row_bottom 1] < [dict get $row_bottom 2]
        && [dict get $row_bottom 2] < [dict get $row_bottom 3]} "macro rows are not RL, WL, Q2/Q3, Q0/Q1 from south to north"
}

# Keep-outs: no cell within the halo of a macro
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [dict values $found] {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo_dbu}]
    set y1 [expr {[$box yMin] - $halo_dbu}]
    set x2 [expr {[$box xMax] + $halo_dbu}]
    set y2 [expr {[$box yMax] + $halo_dbu}]
    set intruders 0
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2} {
            incr intruders
        }
    }
    check {$intruders == 0} "$intruders cells inside the $halo um keep-out of [$inst getName]"
}

proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return {0 0}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# North-south nets past each macro row, against the vertical tracks beside it
if {[dict size $row_bottom] == 4} {
    set east_edge [[[dict get $found RL1] getBBox] xMax]
    set channel_tracks [expr {2 * int($channel_width / 0.48)}]
    set east_tracks [expr {2 * int(([$core xMax] - $east_edge) / $dbu / 0.48)}]
    foreach row {0 1 2 3} name {RL WL Q2/Q3 Q0/Q1} {
        set bottom [dict get $row_bottom $row]
        set top [expr {$bottom + [[[dict get $found RL0] getMaster] getHeight]}]
        set crossing 0
        set west 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL"} {
                continue
            }
            set below 0
            set above 0
            set east 0
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] ok x y
                if {!$ok} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                if {$y < $bottom} { set below 1 }
                if {$y > $top} { set above 1 }
                if {$x > $east_edge} { set east 1 }
            }
            foreach bterm [$net getBTerms] {
                lassign [pin_box $bterm] x y
                if {$y < $bottom} { set below 1 }
                if {$y > $top} { set above 1 }
                if {$x > $east_edge} { set east 1 }
            }
            if {$below && $above} {
                incr crossing
                if {!$east} {
                    incr west
                }
            }
        }
        puts [format "Crossing %-6s %5d nets, %5d with every pin west of the east column; channel %d and east column %d Metal2/Metal4 tracks" \
            $name $crossing $west $channel_tracks $east_tracks]
        check {$crossing < $channel_tracks + $east_tracks} "$crossing nets cross the $name row, more than its tracks"
    }
}

# Pins
set die [$block getDieArea]
proc pin_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        miss "no port $name"
        return {}
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        miss "port $name has [llength $pins] pins"
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    return [list [$box getTechLayer] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc side_of {x y} {
    set die [[ord::get_db_block] getDieArea]
    if {$y >= [$die yMax] - 1000} { return north }
    if {$y <= [$die yMin] + 1000} { return south }
    if {$x >= [$die xMax] - 1000} { return east }
    if {$x <= [$die xMin] + 1000} { return west }
    return inside
}

# The position of every port of each group along its edge
proc group_span {patterns side} {
    set positions {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        lassign [pin_of $name] layer x y
        if {$layer eq ""} {
            continue
        }
        if {[side_of $x $y] ne $side} {
            miss "$name is on the [side_of $x $y] edge, not $side"
        }
        lappend positions [expr {$side eq "east" ? $y : $x}]
    }
    if {![llength $positions]} {
        miss "no ports match $patterns"
        return {0 0}
    }
    return [list [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                incr supply_pins
                check {[[$box getTechLayer] getName] eq "TopMetal1"} "supply pin $name on [[$box getTechLayer] getName]"
            }
        }
        continue
    }
    lassign [pin_of $name] layer x y
    if {$layer ne ""} {
        check {[$layer getName] in $layers} "$name on [$layer getName], outside Metal1 to Metal5"
    }
}
check {$supply_pins > 0} "the block has no supply pins"

# North: requestor ports west to east
set previous {}
foreach core_index {0 1 2 3} {
    set span [group_span "core${core_index}_*" north]
    if {$previous ne ""} {
        check {[lindex $previous 1] < [lindex $span 0]} "core$core_index ports are not east of core[expr {$core_index - 1}]"
    }
    set previous $span
}

# South: lane 0, lane 1, command and address, lane 2, lane 3, lane 4
proc lane_patterns {lane} {
    set patterns [list "dm_out\\\[$lane\\\]" "dq_oe\\\[$lane\\\]" "dqs_oe\\\[$lane\\\]" "dqs_out\\\[$lane\\\]" "dqs_in\\\[$lane\\\]"]
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend patterns "dq_out\\\[$bit\\\]" "dq_in\\\[$bit\\\]"
    }
    return $patterns
}
set previous {}
foreach group {0 1 command 2 3 4} {
    if {$group eq "command"} {
        set span [group_span {ddr_* ck_out} south]
    } else {
        set span [group_span [lane_patterns $group] south]
    }
    if {$previous ne ""} {
        check {[lindex $previous 1] < [lindex $span 0]} "south group $group is not east of the group before it"
    }
    set previous $span
}

# East, north to south: register port, clk_reg, rst_reg_n, clk_core, rst_core_n, scan
set order [list [group_span {reg_*} east] [group_span clk_reg east] [group_span rst_reg_n east] \
    [group_span clk_core east] [group_span rst_core_n east] [group_span {scan_*} east]]
for {set index 1} {$index < [llength $order]} {incr index} {
    check {[lindex $order $index 1] < [lindex $order [expr {$index - 1}] 0]} "east pins are out of order at group $index"
}
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set clock_y [lindex [group_span clk_core east] 0]
check {abs($clock_y - $middle) < 0.02 * [$die dy]} "clk_core is not at the middle of the east edge"
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_of [$bterm getName]] layer x y
    if {$layer ne "" && [side_of $x $y] eq "west"} {
        miss "[$bterm getName] is on the west edge"
    }
}

# Nothing of this block on TopMetal2
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                miss "[$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
}

# Scan chains
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        }
    }
    return $found
}

set on_chain [dict create]
for {set chain 0} {$chain < 14} {incr chain} {
    set domain [chain_domain $chain]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        miss "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set members {}
    set seen_upright 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            miss "chain $chain forks or stops after [llength $members] flops ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            check {[$load getName] eq "scan_out\[$chain\]"} "chain $chain ends on [$load getName]"
            break
        }
        set inst [$load getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            miss "[$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
            break
        }
        dict set on_chain [$inst getName] $chain
        lappend members $inst
        lassign [clock_root [$inst findITerm CLK]] port inverted
        check {$port eq $domain} "[$inst getName] on chain $chain is clocked by $port, not $domain"
        if {$chain >= 9} {
            if {!$inverted} {
                set seen_upright 1
            }
            check {!($inverted && $seen_upright)} "[$inst getName] on the inverted strobe follows an upright flop on chain $chain"
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            miss "chain $chain stops at [$inst getName]"
            break
        }
    }
    if {[llength $members]} {
        check {![is_first_stage [lindex $members end]]} "chain $chain ends on [[lindex $members end] getName], a synchronizer's first stage"
    }
    puts "Chain $chain: [llength $members] flops on $domain"
}
set flops 0
foreach inst $cells {
    if {[is_flop $inst] && ![string match spare_* [$inst getName]]} {
        incr flops
        if {![is_scan_flop $inst]} {
            miss "[$inst getName] is not a scan flop"
        } elseif {![dict exists $on_chain [$inst getName]]} {
            miss "[$inst getName] is on no chain"
        }
    }
}
puts "Scan: $flops flops, [dict size $on_chain] on chains"

# Spare cells against the spare plan: 280 clusters of these cells, each
# input on a tie cell of its own cluster, each output open, and every logic
# cell within 100 um of a spare of each kind (160 um in the channels)
set spare_clusters 280
set spare_plan {
    flop sg13g2_sdfrbpq_1 1
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
    buf sg13g2_buf_4 1
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    inv sg13g2_inv_1 2
    tielo sg13g2_tielo 3
    tiehi sg13g2_tiehi 1
}
set spare_reach 100.0
set channel_reach 160.0

set spares [dict create]
set spare_clusters_found [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]} {
        continue
    }
    dict lappend spares $kind $inst
    dict set spare_clusters_found $cluster 1
    set master [[$inst getMaster] getName]
    set planned {}
    foreach {plan_kind plan_master plan_count} $spare_plan {
        if {$plan_kind eq $kind} {
            set planned $plan_master
        }
    }
    if {$planned eq {}} {
        miss "[$inst getName] is no kind of the spare plan"
        continue
    }
    check {$master eq $planned} "[$inst getName] is $master, not $planned"
    check {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is [$inst getPlacementStatus], not fixed"
    if {$kind ne "flop" || [info exists ::env(CHECK_SPARE_FLOPS_KEPT)]} {
        check {[$inst isDoNotTouch]} "[$inst getName] is not kept from repair"
    }

    # Ties drive their own cluster's spare inputs, at most eight
    if {$kind in {tielo tiehi}} {
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL"} {
            miss "[$inst getName] drives nothing"
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        check {[llength $loads] <= 8} "[$inst getName] drives [llength $loads] inputs, more than eight"
        foreach load $loads {
            check {[string match spare_${cluster}_* $load]} "[$inst getName] drives $load, outside its cluster"
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            check {[$iterm getNet] eq "NULL"} "[$inst getName]/$pin is connected"
            continue
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set tie [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
        if {$tie eq "NULL"} {
            miss "[$inst getName]/$pin is not tied"
            continue
        }
        set tie_name [[$tie getInst] getName]
        if {![regexp "^spare_${cluster}_(tielo|tiehi)_\\d+$" $tie_name -> value]} {
            miss "[$inst getName]/$pin is on $tie_name, not a tie cell of its cluster"
            continue
        }
        if {$pin eq "RESET_B"} {
            check {$value eq "tiehi"} "[$inst getName]/RESET_B is tied low, so the flop is held in reset"
        } elseif {$pin in {CLK SCE}} {
            check {$value eq "tielo"} "[$inst getName]/$pin is not tied low"
        }
    }
}
check {[dict size $spare_clusters_found] == $spare_clusters} \
    "[dict size $spare_clusters_found] spare clusters, not $spare_clusters"
foreach {kind master count} $spare_plan {
    set found [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]
    check {$found == $spare_clusters * $count} "$found spare $kind cells, not [expr {$spare_clusters * $count}]"
}

# Lane cones: the fixed standard cells besides the spares, boxed by lane
set lane_spans {}
foreach index {0 1 2 3 4} {
    lappend lane_spans [group_span [lane_patterns $index] south]
}
set lane_boxes [dict create]
foreach inst $cells {
    if {[$inst getPlacementStatus] ne "FIRM" || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set lane {}
    foreach index {0 1 2 3 4} {
        lassign [lindex $lane_spans $index] west east
        if {$x > $west - 100 * $dbu && $x < $east + 100 * $dbu} {
            set lane $index
        }
    }
    if {$lane eq {}} {
        miss "fixed cell [$inst getName] lies beside no lane"
        continue
    }
    if {[dict exists $lane_boxes $lane]} {
        lassign [dict get $lane_boxes $lane] x1 y1 x2 y2
        dict set lane_boxes $lane [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
        dict set lane_boxes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
check {[dict size $lane_boxes] == 5} "lane cone cells found for [dict size $lane_boxes] lanes, not 5"
dict for {kind members} $spares {
    foreach inst $members {
        set box [$inst getBBox]
        dict for {lane lane_box} $lane_boxes {
            lassign $lane_box x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                miss "[$inst getName] lies among the cone cells of lane $lane"
            }
        }
    }
}

# Channels beside each macro row
set channels {}
dict for {row members} $rows {
    if {[llength $members] == 2} {
        lassign [lsort -index 0 $members] west east
        lappend channels [list [[lindex $west 1] xMax] [[lindex $west 1] yMin] [[lindex $east 1] xMin] [[lindex $west 1] yMax]]
    }
}

# Distance from each logic cell to the nearest spare of each kind. Spares are
# sorted into 50 um buckets, and a cell looks at the seven by seven buckets
# around its own, which is exact for any distance up to 150 um.
set bucket [expr {round(50.0 * $dbu)}]
set logic_points {}
foreach inst $cells {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set in_channel 0
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set in_channel 1
        }
    }
    lappend logic_points [list $x $y $in_channel [$inst getName]]
}
foreach {kind master count} $spare_plan {
    if {![dict exists $spares $kind]} {
        continue
    }
    set all {}
    set grid [dict create]
    foreach inst [dict get $spares $kind] {
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend grid "[expr {[lindex $point 0] / $bucket}] [expr {[lindex $point 1] / $bucket}]" $point
        lappend all $point
    }
    set near [dict create]
    set worst 0
    set worst_cell {}
    set worst_channel 0
    foreach entry $logic_points {
        lassign $entry x y in_channel name
        set key "[expr {$x / $bucket}] [expr {$y / $bucket}]"
        if {![dict exists $near $key]} {
            lassign $key bx by
            set candidates {}
            for {set i [expr {$bx - 3}]} {$i <= $bx + 3} {incr i} {
                for {set j [expr {$by - 3}]} {$j <= $by + 3} {incr j} {
                    if {[dict exists $grid "$i $j"]} {
                        lappend candidates {*}[dict get $grid "$i $j"]
                    }
                }
            }
            dict set near $key $candidates
        }
        set best {}
        foreach point [dict get $near $key] {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq {} || $distance < $best} {
                set best $distance
            }
        }
        if {$best eq {} || $best > 3 * $bucket} {
            foreach point $all {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$best eq {} || $distance < $best} {
                    set best $distance
                }
            }
        }
        if {$in_channel} {
            set worst_channel [expr {max($worst_channel, $best)}]
        } elseif {$best > $worst} {
            set worst $best
            set worst_cell $name
        }
    }
    puts [format "Spare %-5s %4d cells, farthest logic cell %.1f um away (%s), in the channels %.1f um" \
        $kind [llength $all] [expr {$worst / $dbu}] $worst_cell [expr {$worst_channel / $dbu}]]
    check {$worst / $dbu <= $spare_reach} [format "%s is %.1f um from the nearest spare %s" $worst_cell [expr {$worst / $dbu}] $kind]
    check {$worst_channel / $dbu <= $channel_reach} [format "a channel cell is %.1f um from the nearest spare %s" \
        [expr {$worst_channel / $dbu}] $kind]
}

# Legal placement, macros included
if {[catch {check_placement -verbose} error]} {
    miss "check_placement: $error"
}

# Every supply pin on a supply net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            miss "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        } elseif {[$net getSigType] ne $type} {
            miss "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}

if {$::misses} {
    puts "FLOORPLAN FAIL ($::misses misses)"
    exit 1
}
puts "FLOORPLAN PASS"
exit 0
