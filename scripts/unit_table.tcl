# Cells and area per unit of the synthesized netlist (openroad, from the project root)
#   UNIT_DB   synthesized database (1_synth.odb)
#   UNIT_RST  table to write
#   UNIT_SPARE_DB  placed database whose spare cells are listed apart (optional)

set database $::env(UNIT_DB)
set output $::env(UNIT_RST)
if {![file exists $database]} {
    puts "UNIT TABLE FAIL: no database $database"
    exit 1
}
read_db $database
source flow/scan_domains.tcl
source scripts/units.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc has_input {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            return 1
        }
    }
    return 0
}

# Flops that Yosys mapped from a flop with an enable keep its cell type in their name
proc has_enable {flop} {
    regexp {\$_S?DFF[A-Z]*E_} [$flop getName]
}

# Gates that can make up an enable multiplexer
proc logic_gate {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![is_flop $inst] && ![string match *xor* [$master getName]]
        && ![string match *xnor* [$master getName]]}
}

# Yosys maps a flop with an enable to a plain flop with a multiplexer that
# feeds Q back to D. ABC builds that multiplexer either as a mux2 or as a gate
# at D whose Q input comes through one gate of its own (most often nand2 into
# o21ai). Returns those cells, or {} when the hold is merged into other logic,
# such as the XOR of a counter bit.
proc enable_mux {flop} {
    if {![has_enable $flop]} {
        return {}
    }
    set q [[$flop findITerm Q] getNet]
    set d [[$flop findITerm D] getNet]
    if {$q eq "NULL" || $d eq "NULL" || [load_count $d] != 1} {
        return {}
    }
    set gate [driver_of $d]
    if {$gate eq "NULL" || ![logic_gate $gate]} {
        return {}
    }
    if {[has_input $gate $q]} {
        if {[string match sg13g2_mux2_* [[$gate getMaster] getName]]} {
            return [list $gate]
        }
        return {}
    }
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [load_count $net] != 1} {
            continue
        }
        set feed [driver_of $net]
        if {$feed ne "NULL" && [logic_gate $feed] && [has_input $feed $q]} {
            return [list $gate $feed]
        }
    }
    return {}
}

# Units
set labels [unit_labels $block]

# Categories
set category [dict create]
set enable_flops 0
set mux_shapes [dict create single 0 pair 0 merged 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set category $inst sram
    } elseif {[is_flop $inst]} {
        dict set category $inst flop
    }
}

# Clock gates and the flops that they clock, through buffers and inverters
set gated_by [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    dict set category $inst gate
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_flop $load]} {
                dict set gated_by $load [$inst getName]
            } elseif {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                lappend nets [[$load getFirstOutput] getNet]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $category $inst] || [dict get $category $inst] ne "flop"} {
        continue
    }
    if {![has_enable $inst]} {
        continue
    }
    incr enable_flops
    set cells [enable_mux $inst]
    switch [llength $cells] {
        0 { dict incr mux_shapes merged }
        1 { dict incr mux_shapes single }
        2 { dict incr mux_shapes pair }
    }
    foreach cell $cells {
        dict set category $cell mux
    }
}

# Counts and area per unit group
set kinds {flop mux other sram gate gated}
set rows [dict create]
set total_cells 0
foreach inst [$block getInsts] {
    set unit [dict get $labels $inst]
    set group {}
    if {$unit ne ""} {
        set group [unit_group $unit]
    }
    set kind other
    if {[dict exists $category $inst]} {
        set kind [dict get $category $inst]
    }
    if {![dict exists $rows $group]} {
        dict set rows $group instances {}
        foreach each $kinds {
            dict set rows $group $each count 0
            dict set rows $group $each area 0.0
        }
    }
    if {$unit ne "" && $unit ni [dict get $rows $group instances]} {
        dict with rows $group {
            lappend instances $unit
        }
    }
    if {$kind eq "gate"} {
        dict set rows $group gate count [expr {[dict get $rows $group gate count] + 1}]
        set kind other
    }
    if {[dict exists $gated_by $inst]} {
        dict set rows $group gated count [expr {[dict get $rows $group gated count] + 1}]
    }
    dict set rows $group $kind count [expr {[dict get $rows $group $kind count] + 1}]
    dict set rows $group $kind area [expr {[dict get $rows $group $kind area] + [cell_area $inst]}]
    if {$kind ne "sram"} {
        incr total_cells
    }
}
if {$total_cells == 0 || [dict size $rows] < 2} {
    puts "UNIT TABLE FAIL: no standard cells or no units in $database"
    exit 1
}

# Rows in band order, then any unit that the order does not name
set order {}
foreach {group module} $::unit_order {
    if {[dict exists $rows $group]} {
        lappend order $group $module
    }
}
foreach group [lsort [dict keys $rows]] {
    if {$group ne "" && $group ni $order} {
        lappend order $group {}
    }
}
if {[dict exists $rows ""]} {
    lappend order "" {}
}

proc thousands {value} {
    set text [format %.0f $value]
    while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

proc unit_title {group instances} {
    if {$group eq ""} {
        return "not assigned"
    }
    if {[llength $instances] > 1} {
        return "``${group}\[0-[expr {[llength $instances] - 1}]\]``"
    }
    return "``$group``"
}

set count_table [list {unit module instances flops "enable muxes" "other logic" "standard cells" SRAMs "clock gates" "gated flops"}]
set area_table [list {unit flops "enable muxes" "other logic" "standard cells" SRAMs total}]
set sums [dict create]
foreach kind $kinds {
    dict set sums $kind count 0
    dict set sums $kind area 0.0
}
foreach {group module} $order {
    set row [dict get $rows $group]
    set counts {}
    set areas {}
    foreach kind $kinds {
        lappend counts [dict get $row $kind count]
        lappend areas [dict get $row $kind area]
        dict set sums $kind count [expr {[dict get $sums $kind count] + [dict get $row $kind count]}]
        dict set sums $kind area [expr {[dict get $sums $kind area] + [dict get $row $kind area]}]
    }
    lassign $counts flops muxes other srams gates gated_flops
    lassign $areas flop_area mux_area other_area sram_area
    set title [unit_title $group [dict get $row instances]]
    set instances [llength [dict get $row instances]]
    lappend count_table [list $title [expr {$module eq "" ? "-" : $module}] [expr {$instances ? $instances : "-"}] \
        [thousands $flops] [thousands $muxes] [thousands $other] [thousands [expr {$flops + $muxes + $other}]] $srams \
        $gates [thousands $gated_flops]]
    lappend area_table [list $title [thousands $flop_area] [thousands $mux_area] [thousands $other_area] \
        [thousands [expr {$flop_area + $mux_area + $other_area}]] [thousands $sram_area] \
        [thousands [expr {$flop_area + $mux_area + $other_area + $sram_area}]]]
}
foreach kind $kinds {
    set $kind [dict get $sums $kind count]
    set ${kind}_area [dict get $sums $kind area]
}
lappend count_table [list total - - [thousands $flop] [thousands $mux] [thousands $other] \
    [thousands [expr {$flop + $mux + $other}]] $sram $gate [thousands $gated]]
lappend area_table [list total [thousands $flop_area] [thousands $mux_area] [thousands $other_area] \
    [thousands [expr {$flop_area + $mux_area + $other_area}]] [thousands $sram_area] \
    [thousands [expr {$flop_area + $mux_area + $other_area + $sram_area}]]]

set channel [open $output w]
puts $channel ".. Generated by scripts/unit_table.tcl (make unit-table) from [string map [list "[pwd]/" ""] $database]. Do not edit."
puts $channel ""
puts $channel "Cells per unit:"
puts $channel ""
puts $channel [rst_table $count_table 1]
puts $channel ""
puts $channel "Area per unit (um2):"
puts $channel ""
puts $channel [rst_table $area_table 1]
puts $channel ""
puts $channel [format "%s of the %s flops (%.1f%%) are clocked by one of the %s clock gates, which count as other logic." \
    [thousands $gated] [thousands $flop] [expr {100.0 * $gated / max(1, $flop)}] $gate]
puts $channel ""
puts $channel [format "Yosys found an enable on %s of the %s flops. %s of them have a mux2 in front of D\
and %s a pair of gates that does the same job (mostly nand2 into o21ai), and these are counted as enable\
muxes. The other %s have the hold merged into their next-state logic, which is counted as other logic." \
    [thousands $enable_flops] [thousands $flop] [thousands [dict get $mux_shapes single]] \
    [thousands [dict get $mux_shapes pair]] [thousands [dict get $mux_shapes merged]]]

# Spare cells of the placed design, which the netlist does not hold
if {[info exists ::env(UNIT_SPARE_DB)]} {
    if {![file exists $::env(UNIT_SPARE_DB)]} {
        puts "UNIT TABLE FAIL: no database $::env(UNIT_SPARE_DB)"
        exit 1
    }
    set placed [odb::dbDatabase_create]
    odb::read_db $placed $::env(UNIT_SPARE_DB)
    set spare_kinds [dict create]
    set clusters [dict create]
    foreach inst [[[$placed getChip] getBlock] getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
            continue
        }
        dict set clusters $cluster 1
        set master [[$inst getMaster] getName]
        dict incr spare_kinds $master
    }
    if {![dict size $clusters]} {
        puts "UNIT TABLE FAIL: no spare cells in $::env(UNIT_SPARE_DB)"
        exit 1
    }
    set spare_table [list [list cell cells "area (um2)"]]
    set spare_count 0
    set spare_area 0.0
    foreach master [lsort [dict keys $spare_kinds]] {
        set lib_master [[ord::get_db] findMaster $master]
        set area [expr {[dict get $spare_kinds $master] * [$lib_master getWidth] * [$lib_master getHeight] / ($dbu * $dbu)}]
        lappend spare_table [list $master [thousands [dict get $spare_kinds $master]] [thousands $area]]
        incr spare_count [dict get $spare_kinds $master]
        set spare_area [expr {$spare_area + $area}]
    }
    lappend spare_table [list total [thousands $spare_count] [thousands $spare_area]]
    set function_area [expr {$flop_area + $mux_area + $other_area}]
    puts $channel ""
    puts $channel "Spare cells of [string map [list "[pwd]/" ""] $::env(UNIT_SPARE_DB)], in [dict size $clusters] clusters, apart from the function:"
    puts $channel ""
    puts $channel [rst_table $spare_table 1]
    puts $channel ""
    puts $channel [format "The spares add %.1f%% to the standard cells of the netlist and %.1f%% to their area." \
        [expr {100.0 * $spare_count / $total_cells}] [expr {100.0 * $spare_area / $function_area}]]
    puts "Spare cells $spare_count in [dict size $clusters] clusters, [format %.0f $spare_area] um2"
}
close $channel

puts [rst_table $count_table 1]
puts [rst_table $area_table 1]
puts "Enable flops $enable_flops: mux2 [dict get $mux_shapes single], gate pair [dict get $mux_shapes pair], merged [dict get $mux_shapes merged]"
puts "Standard cells $total_cells, SRAMs $sram"
puts "UNIT TABLE written to $output"
