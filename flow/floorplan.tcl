# Macros, pins and blockages on the outline that outline.tcl derived

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

set macro_halo 10.0

# SRAMs by master and instance path, whichever separator the flattening used
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
        continue
    }
    set path [string map {\\ {} . /} [$inst getName]]
    if {[regexp {u_queue/(?:g_rank\[([0-3])\]/u_sram|u_sram_([0-3]))/u_memory$} $path -> rank other]} {
        dict set srams Q$rank$other $inst
    } elseif {[regexp {u_line/u_write_sram_([01])/u_memory$} $path -> index]} {
        dict set srams WL$index $inst
    } elseif {[regexp {u_line/u_read_sram_([01])/u_memory$} $path -> index]} {
        dict set srams RL$index $inst
    } else {
        utl::error FLW 910 "SRAM [$inst getName] has no place in the floorplan"
    }
}
foreach label {Q0 Q1 Q2 Q3 WL0 WL1 RL0 RL1} {
    if {![dict exists $srams $label]} {
        utl::error FLW 911 "no SRAM instance found for $label"
    }
}
set master [[ord::get_db] findMaster $::sram_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Rows from south to north, west SRAM first. MX turns the pins north.
set south [dict get $::band_height south]
set line [dict get $::band_height line]
set central [dict get $::band_height central]
set row_y [list \
    [expr {$core_y + $south}] \
    [expr {$core_y + $south + $macro_height + $line}] \
    [expr {$core_y + $south + 2 * $macro_height + $line + $::back_to_back_gap}] \
    [expr {$core_y + $south + 3 * $macro_height + $line + $::back_to_back_gap + $central}]]
set rows {
    {RL0 RL1} MX
    {WL0 WL1} R0
    {Q2 Q3} MX
    {Q0 Q1} R0
}
set east_x [expr {$core_x + $macro_width + $::channel_width}]
foreach {labels orientation} $rows y $row_y {
    foreach label $labels x [list $core_x $east_x] {
        set inst [dict get $srams $label]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
    }
}

# Halos and blockages
proc blockage {x1 y1 x2 y2 soft} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$soft} {
        $box setSoft
    }
}

foreach inst [dict values $srams] {
    set box [$inst getBBox]
    blockage [expr {max($core_x, [$box xMin] / double($dbu) - $macro_halo)}] \
        [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] \
        [expr {[$box yMax] / double($dbu) + $macro_halo}] 0
}

# Nothing between the backs of the WL and Q2/Q3 rows could reach its pins
set gap_bottom [expr {[lindex $row_y 1] + $macro_height}]
blockage $core_x $gap_bottom [expr {$east_x + $macro_width + $macro_halo}] \
    [expr {$gap_bottom + $::back_to_back_gap}] 0

# The channels carry every north-south wire past a macro row. Soft blockages keep the
# global placer from filling them, and still let repair buffers in.
foreach y $row_y {
    blockage [expr {$core_x + $macro_width + $macro_halo}] $y [expr {$east_x - $macro_halo}] \
        [expr {$y + $macro_height}] 1
}

# Pins
proc bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set found {}
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
        lappend found "$name\[$bit\]"
    }
    if {![llength $found]} {
        utl::error FLW 912 "no port $name"
    }
    return $found
}

proc pin_row {names layer edge start pitch} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set top [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
    set right [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
    set index 0
    foreach name $names {
        set offset [expr {$start + $index * $pitch}]
        switch $edge {
            north {
                set location [list $offset $top]
                set size {0.2 1.0}
            }
            south {
                set location [list $offset 0]
                set size {0.2 1.0}
            }
            east {
                set location [list $right $offset]
                set size {1.0 0.2}
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        dict incr ::placed_pins $name
        incr index
    }
}

set ::placed_pins [dict create]

# North: the four requestor ports, west to east, each in its quarter of the edge
set fields {req_valid req_write req_ready req_addr req_id wr_valid wr_ready wr_data
    rd_valid rd_last rd_error rd_ready rd_data rd_id}
set quarter [expr {($core_right - $core_x) / 4}]
for {set core_index 0} {$core_index < 4} {incr core_index} {
    set names [concat {*}[lmap field $fields {bits core${core_index}_$field}]]
    set pitch [expr {0.48 * floor(0.9 * $quarter / [llength $names] / 0.48)}]
    set start [expr {0.48 * round(($core_x + ($core_index + 0.5) * $quarter \
        - 0.5 * $pitch * ([llength $names] - 1)) / 0.48)}]
    pin_row $names Metal4 north $start $pitch
}

# South, west to east in pad-ring order. Each strobe sits among its own data bits.
set groups {}
foreach lane {0 1 command 2 3 4} {
    if {$lane eq "command"} {
        lappend groups [concat [bits ddr_cke] [bits ddr_cs_n] ddr_ras_n ddr_cas_n ddr_we_n [bits ddr_ba] \
            ck_out [bits ddr_addr]]
        continue
    }
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
        if {$bit == 4} {
            lappend names "dqs_out\[$lane\]" "dqs_in\[$lane\]" "dqs_oe\[$lane\]" "dm_out\[$lane\]" "dq_oe\[$lane\]"
        }
        set index [expr {8 * $lane + $bit}]
        lappend names "dq_out\[$index\]" "dq_in\[$index\]"
    }
    lappend groups $names
}
set sixth [expr {($core_right - $core_x) / 6}]
set pitch 4.8
foreach names $groups position {0 1 2 3 4 5} {
    set start [expr {0.48 * round(($core_x + ($position + 0.5) * $sixth \
        - 0.5 * $pitch * ([llength $names] - 1)) / 0.48)}]
    pin_row $names Metal4 south $start $pitch
}

# East, north to south, with clk_core at the middle of the edge
set pitch 4.2
set middle [expr {0.42 * round(0.5 * $die_top / 0.42)}]
set above [concat reg_req reg_ack reg_write [bits reg_addr] [bits reg_wdata] [bits reg_rdata] clk_reg rst_reg_n]
set below [concat rst_core_n scan_enable scan_mode [bits scan_in] [bits scan_out]]
pin_row [lreverse $above] Metal3 east [expr {$middle + 3 * $pitch}] $pitch
pin_row clk_core Metal3 east $middle $pitch
pin_row $below Metal3 east [expr {$middle - 3 * $pitch}] [expr {-$pitch}]

# Every signal port has exactly one place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![dict exists $::placed_pins $name]} {
        utl::error FLW 913 "port $name has no place on the edge"
    }
    if {[dict get $::placed_pins $name] > 1} {
        utl::error FLW 914 "port $name is placed twice"
    }
}

source $::env(FLOW_DIR)/scan_replace.tcl
