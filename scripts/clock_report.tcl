# Clock insertion and skew of kulan_ddrc at one corner (openroad, from the project root)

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
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty ${sram}_fast_1p32V_m55C.lib
    }
    default {
        puts "RESULT clock_report $corner fail unknown corner"
        exit 1
    }
}
read_db $database
puts "DATABASE $database"

# Constraints as sign-off reads them in func
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(FLOW_TIMING)
set ::clock_tree_built 1
read_sdc constraints/kulan_ddrc.sdc

# Parasitics from the most complete routing the database holds
#
# Sign-off times the slow and fast corners on the nominal extraction with every
# capacitance scaled by 1.12 and 0.88, and the report scales it the same way.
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
    set factor [dict get {slow 1.12 fast 0.88} $corner]
    puts "PARASITICS $corner extract_parasitics, capacitance x$factor"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set spef build/reports/clock_report_${corner}_[pid].spef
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

# The edge of a clock pin that its setup checks use, from the library
proc pin_edge {pin} {
    set cell [get_property [$pin instance] liberty_cell]
    set port [get_property $pin lib_pin_name]
    set key [get_name $cell]/$port
    if {![info exists ::pin_edges($key)]} {
        set ::pin_edges($key) ""
        foreach arcs [$cell timing_arc_sets] {
            if {[$arcs role] eq "setup" && [get_name [$arcs from]] eq $port} {
                set ::pin_edges($key) [[lindex [$arcs timing_arcs] 0] from_edge_name]
                break
            }
        }
    }
    return $::pin_edges($key)
}

# Latency of every sink: the late arrival of its active edge less the arrival
# of the triggering edge at the clock port. Sinks on the falling edge (the
# inverted strobe branch) are measured from the fall at the port.
proc sink_latencies {clock} {
    set latencies {}
    set source [lindex [get_clocks $clock] 0]
    set period [get_property $source period]
    set port [lindex [get_property $source sources] 0]
    foreach source_edge {rise fall} {
        set start [get_property $port arrival_max_$source_edge]
        foreach pin [all_registers -${source_edge}_clock $clock -clock_pins] {
            set edge [pin_edge $pin]
            set latency ""
            if {$edge ne ""} {
                set arrival [get_property $pin arrival_max_$edge]
                if {[string is double -strict $arrival]} {
                    set latency [expr {$arrival - $start}]
                }
            }
            if {$latency eq "" || $latency < 0.0 || $latency > $period} {
                miss "no $clock arrival at [get_full_name $pin]"
                continue
            }
            lappend latencies [list $latency $pin $source_edge]
        }
    }
    return [lsort -real -index 0 $latencies]
}

proc sink_line {label clock sink} {
    lassign $sink latency pin
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "%s %s %s %.3f %s at %.2f %.2f" $label $clock $::corner $latency [get_full_name $pin] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc tree {clock skew_limit insertion_limit} {
    set sinks [sink_latencies $clock]
    if {[llength $sinks] == 0} {
        miss "$clock reaches no sinks"
        return {}
    }
    set earliest [lindex $sinks 0]
    set latest [lindex $sinks end]
    set insertion [lindex $latest 0]
    set first [lindex $earliest 0]
    if {$insertion_limit eq ""} {
        puts [format "FIGURE %s_insertion_ns %s %.3f none - info" $clock $::corner $insertion]
    } else {
        figure ${clock}_insertion_ns $insertion max $insertion_limit
    }
    puts [format "FIGURE %s_min_arrival_ns %s %.3f none - info" $clock $::corner $first]
    figure ${clock}_skew_ns [expr {$insertion - $first}] max $skew_limit
    sink_line LATEST $clock $latest
    sink_line EARLIEST $clock $earliest
    return $sinks
}

# clk_core, with the SRAM clock pins among its sinks
set sinks [tree clk_core 0.6 2.7]
set memory_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set memories [get_cells -filter "ref_name == $memory_cell"]
set memory_pins 0
foreach sink $sinks {
    set pin [lindex $sink 1]
    if {[get_name [get_property [$pin instance] liberty_cell]] eq $memory_cell} {
        incr memory_pins
    }
}
puts "SINKS clk_core $corner [llength $sinks] of which SRAM clock pins $memory_pins"
if {[llength $memories] == 0 || $memory_pins != 2 * [llength $memories]} {
    miss "clk_core reaches $memory_pins SRAM clock pins of [llength $memories] SRAMs"
}

# Strobe trees, flops of both edges
foreach lane {0 1 2 3 4} {
    set sinks [tree dqs_in_$lane 0.5 ""]
    set edges [lsort -unique [lmap sink $sinks {lindex $sink 2}]]
    puts "SINKS dqs_in_$lane $corner [llength $sinks] on edges $edges"
    if {$edges ne {fall rise}} {
        miss "dqs_in_$lane sinks are not on both edges"
    }
}

if {$::misses > 0} {
    puts "RESULT clock_report $corner fail $::misses"
    exit 1
}
puts "RESULT clock_report $corner pass"
