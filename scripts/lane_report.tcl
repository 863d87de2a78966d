# Launch spread, output window and read capture of the write and read lanes, at one corner (openroad, from the project root)

set database build/flow/results/ihp-sg13g2/kulan_ddrc/base/6_final.odb
if {[info exists ::env(REPORT_DB)]} {
    set database $::env(REPORT_DB)
}
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

# Libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
switch $corner {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty ${sram}_slow_1p08V_125C.lib
    }
    typ {
        read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        read_liberty ${sram}_typ_1p20V_25C.lib
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty ${sram}_fast_1p32V_m55C.lib
    }
    default {
        puts "RESULT lane_report $corner fail unknown corner"
        exit 1
    }
}
read_db $database
puts "DATABASE $database"

# Constraints as sign-off reads them in func, with the forwarded clocks
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(FLOW_TIMING)
set ::clock_tree_built 1
read_sdc constraints/kulan_ddrc.sdc

# Parasitics from the most complete routing the database holds
#
# Sign-off times the slow and fast corners on the nominal extraction with every
# capacitance scaled by 1.12 and 0.88. The report scales it the same way, so
# that its window slacks are sign-off's.
set block [ord::get_db_block]
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
    }
    if {[llength [$net getGuides]] > 0} {
        set guided 1
    }
}
if {$routed} {
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    puts "PARASITICS $corner extract_parasitics, capacitance x$factor"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set spef build/reports/lane_report_${corner}_[pid].spef
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} elseif {$guided} {
    puts "PARASITICS $corner estimate_parasitics -global_routing"
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
} else {
    puts "PARASITICS $corner estimate_parasitics -placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# A fault goes in after the parasitics, because estimation from global routes
# stops on a netlist changed after global route. The nets it touches then
# carry pin loads only.
if {[info exists ::env(REPORT_FAULT)]} {
    puts "FAULT $::env(REPORT_FAULT)"
    source $::env(REPORT_FAULT)
}

set ::misses 0
proc miss {message} {
    puts "MISS $message"
    incr ::misses
}

proc figure {name value bound limit} {
    set verdict pass
    if {($bound eq "max" && $value > $limit) || ($bound eq "min" && $value < $limit)} {
        set verdict fail
        incr ::misses
    }
    puts [format "FIGURE %s %s %.3f %s %.2f %s" $name $::corner $value $bound $limit $verdict]
}

# Late arrival of a rise or fall at an output port, less the ideal time of
# the clock edge that starts it
proc port_arrival {port edge edge_time} {
    set arrival [get_property [sta::get_port_pin [get_ports $port]] arrival_max_$edge]
    if {![string is double -strict $arrival]} {
        return ""
    }
    set arrival [expr {$arrival - $edge_time}]
    if {$arrival < 0.0 || $arrival > $::core_period} {
        return ""
    }
    return $arrival
}

# The strobe flop toggles one clk_core period (tCK/4) after the data flops.
# Each port is timed from the clk_core edge that launches it, so that offset
# drops out of the spread.
set core_period [get_property [get_clocks clk_core] period]
puts [format "OFFSET %s %.3f removed: dqs_out is timed from its own clk_core launch edge, one period (tCK/4) after the data's" \
    $corner $core_period]

foreach lane {0 1 2 3 4} {
    set ports {}
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend ports "dq_out\[$bit\]"
    }
    lappend ports "dm_out\[$lane\]" "dq_oe\[$lane\]" "dqs_oe\[$lane\]"

    # Data, mask and enables, from the clk_core edge that launches them
    set arrivals {}
    foreach port $ports {
        foreach edge {rise fall} {
            set arrival [port_arrival $port $edge 0.0]
            if {$arrival eq ""} {
                miss "no arrival of a $edge at $port"
                continue
            }
            dict set arrivals $port $edge $arrival
        }
    }

    # The strobe port holds only the arrivals of the forwarded clock
    # dqs_out_<lane>, which is traced from clk_core through the strobe flop.
    # Its edges less their ideal times are the strobe's launch from its own
    # clk_core edge.
    set strobe [get_clocks -quiet dqs_out_$lane]
    if {[llength $strobe] == 0} {
        miss "no forwarded clock dqs_out_$lane"
    } else {
        set strobe [lindex $strobe 0]
        foreach edge {rise fall} {
            set port "dqs_out\[$lane\]"
            set arrival [port_arrival $port $edge [expr {[$strobe time $edge] * 1e9}]]
            if {$arrival eq ""} {
                miss "no arrival of a $edge at $port"
                continue
            }
            dict set arrivals $port $edge $arrival
        }
    }

    # Spread over both edges of every port
    set times {}
    dict for {port edges} $arrivals {
        puts [format "ARRIVAL lane_%d %s %s rise %.3f fall %.3f" $lane $corner $port \
            [dict get $edges rise] [dict get $edges fall]]
        dict for {edge arrival} $edges {
            lappend times [list $arrival $port $edge]
        }
    }
    if {[llength $times] > 0} {
        set times [lsort -real -index 0 $times]
        set earliest [lindex $times 0]
        set latest [lindex $times end]
        figure lane_${lane}_launch_spread_ns [expr {[lindex $latest 0] - [lindex $earliest 0]}] max 0.8
        puts [format "LATEST lane_%d %s %.3f %s %s" $lane $corner {*}$latest]
        puts [format "EARLIEST lane_%d %s %.3f %s %s" $lane $corner {*}$earliest]
    }

    # Window of the lane's outputs against dqs_out_<lane>, as the constraints
    # define it. Sign-off judges these slacks, so the report only lists them.
    set outputs [get_ports $ports]
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -to $outputs -path_delay $delay -group_path_count 1000 \
            -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        foreach path $paths {
            if {[get_name [get_property $path endpoint_clock]] eq "dqs_out_$lane"} {
                set worst $path
                break
            }
        }
        if {$worst eq ""} {
            miss "lane $lane outputs have no $check check against dqs_out_$lane"
            continue
        }
        puts [format "WINDOW lane_%d %s %s %.3f %s" $lane $corner $check [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
    }

    # Read capture of dq_in against dqs_in_<lane>, at the flops on both strobe edges
    set inputs {}
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend inputs "dq_in\[$bit\]"
    }
    set inputs [get_ports $inputs]
    set clock dqs_in_$lane
    set rise_pins [lmap pin [all_registers -rise_clock $clock -data_pins] {get_full_name $pin}]
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -from $inputs -to [all_registers -clock $clock -data_pins] \
            -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
        set worst ""
        set rise_ends 0
        set fall_ends 0
        foreach path $paths {
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[get_name [get_property $path startpoint_clock]] ne $clock
                || [get_name [get_property $path endpoint_clock]] ne $clock
                || ![string is double -strict $slack] || abs($slack) > 1e3} {
                miss "$check path to $endpoint is not timed against $clock"
                continue
            }
            if {$endpoint in $rise_pins} {
                incr rise_ends
            } else {
                incr fall_ends
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $endpoint]
            }
        }
        puts "CAPTURE lane_$lane $corner $check endpoints rise $rise_ends fall $fall_ends"
        if {$rise_ends == 0 || $fall_ends == 0} {
            miss "lane $lane $check paths do not reach the capture flops of both edges"
        }
        if {$worst ne ""} {
            figure lane_${lane}_capture_${check}_slack_ns [lindex $worst 0] min 0.0
            puts [format "WORST lane_%d %s %s %s" $lane $corner $check [lindex $worst 1]]
        }
    }
}

if {$::misses > 0} {
    puts "RESULT lane_report $corner fail $::misses"
    exit 1
}
puts "RESULT lane_report $corner pass"
