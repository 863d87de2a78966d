# Arc values of the timing models, timed on the block at one corner (sourced by views.tcl)
#
# write_timing_model leaves the derates out of its arcs, so each arc is timed
# again here on its worst path as sign-off times it: late data against an
# early capture clock for setup, the other way round for hold, and the late
# and early clock-to-output at the port's load. Uncertainty is left out, since
# the chip adds its own.

proc model_path {arguments} {
    sta::redirect_string_begin
    report_checks {*}$arguments -format full_clock_expanded -digits 6 -fields {capacitance}
    return [split [sta::redirect_string_end] \n]
}

# Times of one reported path: the port lines, the data arrival, and on the
# capture side the clock port, the clock pin of the register, uncertainty and
# required time
proc path_times {lines port clock_port} {
    set times [dict create]
    set side launch
    set previous_cap ""
    foreach line $lines {
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
            if {$side eq "launch"} {
                dict set times arrival $value
                set side capture
            }
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> value]} {
            if {![dict exists $times required]} {
                dict set times required $value
            }
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
            dict set times uncertainty $delay
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set times pessimism $delay
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+input external delay} $line -> delay time]} {
            dict set times external $time
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold|recovery|removal) time} $line -> delay]} {
            dict set times margin $delay
            continue
        }
        if {![regexp {^\s*(?:(-?[0-9.]+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+) \((\S+)\)$} \
                  $line -> cap delay time edge name kind]} {
            continue
        }
        if {$side eq "launch"} {
            if {$name eq $port && $kind in {in out}} {
                dict set times port $time
                dict set times port_edge $edge
                dict set times load $previous_cap
            } elseif {$name eq $clock_port && $kind eq "in" && ![dict exists $times launch_clock]} {
                dict set times launch_clock $time
                dict set times launch_edge $edge
                dict set times clock_driver $delay
            }
        } else {
            if {$name eq $clock_port && $kind eq "in"} {
                dict set times capture_clock $time
                dict set times capture_edge $edge
                dict set times clock_driver $delay
            } elseif {[dict exists $times capture_clock]} {
                dict set times register_clock $time
            }
        }
        if {$cap ne ""} {
            set previous_cap $cap
        }
    }
    return $times
}

# Arcs of the written model, with the data edges that each one times
set source [open $model_skeleton]
set arcs {}
set pin ""
set related ""
set type ""
foreach line [split [read $source] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        if {$type in {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge}} {
            lappend arcs [list $pin $related $type {}]
        } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
            set type ""
        } else {
            error "model_arcs: arc type $type at $pin is not handled"
        }
    } elseif {$type ne "" && [regexp {^\s*(rise_constraint|cell_rise|fall_constraint|cell_fall)\(} $line -> kind]} {
        set arc [lindex $arcs end]
        lset arcs end 3 [concat [lindex $arc 3] [expr {[string match *rise* $kind] ? "rise" : "fall"}]]
    }
}
close $source

# The clock defined on each clock port
set port_clock [dict create]
foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
        dict set port_clock [get_full_name $clock_source] [get_name $clock]
    }
}

set table [open $model_arcs w]
puts $table [join {port related type data analysis value data_delay clock_delay margin pessimism load driver clock_driver} \t]
set missing 0
foreach arc $arcs {
    lassign $arc port related type data_edges
    if {![dict exists $port_clock $related]} {
        error "model_arcs: no clock on $related"
    }
    set clock [get_clocks [dict get $port_clock $related]]
    set clock_edge [expr {[string match *rising* $type] ? "rise" : "fall"}]
    set clock_mark [expr {$clock_edge eq "rise" ? "^" : "v"}]
    foreach data $data_edges {
        set data_mark [expr {$data eq "rise" ? "^" : "v"}]
        if {[string match setup* $type] || [string match hold* $type]} {
            set analysis [expr {[string match setup* $type] ? "max" : "min"}]
            set lines [model_path [list -${data}_from [get_ports $port] -${clock_edge}_to $clock -path_delay $analysis]]
            set times [path_times $lines $port $related]
            set found 1
            foreach key {required capture_clock port register_clock uncertainty margin pessimism external} {
                if {![dict exists $times $key]} {
                    set found 0
                }
            }
            if {!$found || [dict get $times capture_edge] ne $clock_mark} {
                puts "model_arcs: no $analysis path from $port ($data) to the $clock_edge edge of $related"
                incr missing
                continue
            }
            set data_delay [expr {[dict get $times arrival] - [dict get $times port]}]
            set clock_delay [expr {[dict get $times register_clock] - [dict get $times capture_clock]}]
            set reference [expr {[dict get $times required] - [dict get $times uncertainty] - [dict get $times capture_clock]}]
            set value [expr {$analysis eq "max" ? $data_delay - $reference : $reference - $data_delay}]
            set load ""
            set driver [format %.6f [expr {[dict get $times port] - [dict get $times external]}]]
            set analyses [list $analysis $value $data_delay $clock_delay]
            set clock_drivers [dict create $analysis [dict get $times clock_driver]]
        } else {
            set analyses {}
            set clock_drivers {}
            foreach analysis {max min} {
                set lines [model_path [list -from $clock -${data}_to [get_ports $port] \
                    -unconstrained -path_delay $analysis]]
                set times [path_times $lines $port $related]
                if {![dict exists $times launch_clock] || ![dict exists $times port]
                    || [dict get $times launch_edge] ne $clock_mark || [dict get $times port_edge] ne $data_mark} {
                    puts "model_arcs: no $analysis path from the $clock_edge edge of $related to $port ($data)"
                    incr missing
                    continue
                }
                set value [expr {[dict get $times port] - [dict get $times launch_clock]}]
                lappend analyses $analysis $value $value 0.0
                dict set clock_drivers $analysis [dict get $times clock_driver]
            }
            set load [expr {[dict exists $times load] ? [dict get $times load] : ""}]
            set driver ""
            dict set times margin 0.0
            dict set times pessimism 0.0
        }
        foreach {analysis value data_delay clock_delay} $analyses {
            puts $table [join [list $port $related $type $data $analysis [format %.6f $value] [format %.6f $data_delay] \
                [format %.6f $clock_delay] [dict get $times margin] [dict get $times pessimism] $load $driver \
                [dict get $clock_drivers $analysis]] \t]
        }
    }
}
close $table
if {$missing > 0} {
    error "model_arcs: $missing arcs of the written model have no path in the block"
}
