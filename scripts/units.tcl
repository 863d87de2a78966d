# Units, SRAM rows and RST tables, shared by the unit table, the pictures and the row crossings

# A unit is the first part of a hierarchical name (g_port[1], u_queue). Names
# without a separator are the gates that synthesis left unnamed, and the cells
# that the flow added (buffers, clock tree, fill).
proc unit_of_name {name} {
    set name [string map {\\ {}} $name]
    if {![regexp {^([^./]+)[./]} $name -> unit]} {
        return {}
    }
    return $unit
}

proc signal_nets {iterms} {
    set nets {}
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Synthesis names only the flops of a flattened unit, so its gates are unnamed.
# An unnamed cell joins the unit that most of its loads belong to, which walks
# back from the flops through their D logic. Cells that reach no flattened unit
# that way join the unit of most of their drivers. Loads and drivers in a kept
# unit (its own module in the netlist) do not count, since no top-level gate can
# be part of one. Returns a dict of instance to unit, with {} where none was found.
proc unit_labels {block} {
    set labels [dict create]
    set flattened [dict create]
    set unnamed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set unit [unit_of_name $name]
        dict set labels $inst $unit
        if {$unit eq ""} {
            lappend unnamed $inst
        } elseif {[string first / $name] < 0} {
            dict set flattened $unit 1
        }
    }

    # Loads and drivers of each unnamed cell on signal nets
    set loads [dict create]
    set drivers [dict create]
    foreach inst $unnamed {
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            }
        }
        set found {}
        foreach net [signal_nets $outputs] {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend found [$iterm getInst]
                }
            }
        }
        dict set loads $inst $found
        set found {}
        foreach net [signal_nets $inputs] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend found [$iterm getInst]
                }
            }
        }
        dict set drivers $inst $found
    }

    foreach side [list $loads $drivers] {
        while {1} {
            set found [dict create]
            foreach inst $unnamed {
                if {[dict get $labels $inst] ne ""} {
                    continue
                }
                set votes [dict create]
                foreach other [dict get $side $inst] {
                    set unit [dict get $labels $other]
                    if {$unit ne "" && [dict exists $flattened $unit]} {
                        dict incr votes $unit
                    }
                }
                if {[dict size $votes]} {
                    set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]]
                    dict set found $inst [lindex $ranked 0]
                }
            }
            if {![dict size $found]} {
                break
            }
            set labels [dict merge $labels $found]
        }
    }
    return $labels
}

# Units in a fixed order: north to south as the bands run, then the east column
set ::unit_order {
    g_port port_core
    u_queue queue_manager
    g_rank rank_engine
    u_scheduler rank_scheduler
    u_line line_store
    u_encode ecc_encode
    u_decode ecc_decode
    g_lane ddr_lane
    u_command ddr_command
    u_read read_control
    u_register register_port
    u_core_reset reset_sync
    u_reg_reset reset_sync
}

# Generate loops share one row: g_lane[3] is counted under g_lane
proc unit_group {unit} {
    regsub {\[[0-9]+\]$} $unit {} group
    return $group
}

# SRAM names of the specification (Q0 to Q3, WL0, WL1, RL0, RL1)
proc sram_label {inst} {
    set path [string map {\\ {} . /} [$inst getName]]
    if {[regexp {u_queue/(?:g_rank\[([0-3])\]/u_sram|u_sram_([0-3]))/u_memory$} $path -> rank other]} {
        return Q$rank$other
    } elseif {[regexp {u_line/u_write_sram_([01])/u_memory$} $path -> index]} {
        return WL$index
    } elseif {[regexp {u_line/u_read_sram_([01])/u_memory$} $path -> index]} {
        return RL$index
    }
    return [$inst getName]
}

# Macro rows from south to north: {name bottom top {x0 x1 x0 x1 ...}} in um,
# the x spans of the row's macros from west to east
proc macro_rows {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
            [expr {[$box yMax] / $dbu}] [sram_label $inst]]
    }
    set result {}
    foreach bottom [lsort -integer [dict keys $rows]] {
        set macros [lsort -real -index 0 [dict get $rows $bottom]]
        set top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 2}]]
        set spans [concat {*}[lmap macro $macros {lrange $macro 0 1}]]
        set name [join [lmap macro $macros {lindex $macro 3}] /]
        lappend result [list $name [expr {$bottom / $dbu}] $top $spans]
    }
    return $result
}

# Simple RST table of a list of rows, the first being the header. With
# numbers set, every column but the first is aligned right.
proc rst_table {table {numbers 0}} {
    set widths [lmap cell [lindex $table 0] {string length $cell}]
    foreach row $table {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule]
    foreach row $table {
        set cells {}
        set index 0
        foreach cell $row width $widths {
            if {$numbers && $index > 0} {
                lappend cells [format %*s $width $cell]
            } else {
                lappend cells [format %-*s $width $cell]
            }
            incr index
        }
        lappend lines [string trimright [join $cells " "]]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}
