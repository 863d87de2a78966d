# Lane launch flops beside their pins
#
# The write window is 0.8 ns wide for a whole lane, so every flop that launches a
# lane output, and any gate between it and the pin, is moved to its pin before
# the chains are stitched. The global placer left them next to the line band,
# up to a millimetre away.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_height $::row_height
set core_bottom [[$block getCoreArea] yMin]

proc lane_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_launch_flop {inst} {
    string match sg13g2_*dfrbp* [[$inst getMaster] getName]
}

# The flop and gates from a lane output port back to its launch flop
proc launch_cone {net} {
    set cone {}
    for {set depth 0} {$depth < 4} {incr depth} {
        set inst [lane_driver $net]
        if {$inst eq "NULL"} {
            return {}
        }
        lappend cone $inst
        if {[is_launch_flop $inst]} {
            return $cone
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set source [lane_driver [$iterm getNet]]
                if {$source ne "NULL" && [is_launch_flop $source]} {
                    set next [$iterm getNet]
                    break
                }
                if {$next eq "NULL" && $source ne "NULL"} {
                    set next [$iterm getNet]
                }
            }
        }
        if {$next eq "NULL"} {
            return {}
        }
        set net $next
    }
    return {}
}

# Loads of a cone net outside the cone go behind a buffer beside the driver.
# A launch flop's enable feedback gate sits with the data source, and its wire
# alone put a slope of 1.4 ns on the flop's output at the slow corner. The scan
# chain's next flop joins that buffer too, so that the cone nets stay short.
set ::isolated 0
proc isolate {net cone x y} {
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $cone [$iterm getInst]] < 0} {
            lappend far $iterm
        }
    }
    if {$far eq {}} {
        return
    }
    set block [ord::get_db_block]
    set name "lane_isolation_$::isolated"
    set branch [odb::dbNet_create $block "${name}_net"]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $branch
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::isolated
}

# Legal, fixed places for the cones
#
# The cells were first set at their pins' x, on top of each other and of the
# global placer's cells, and legalization moved them as it met them: in run 16
# it put lane 2's DQS stage 30 um from its pin and an enable's port driver 11
# rows up, which delayed that lane's strobe by about 0.1 ns against its data.
# Here each cone cell gets the free sites nearest its pin, row by row from the
# port drivers up to the flops, before any other cell is legalized, and is
# then fixed (FIRM), so that no later legalization moves it. The other cells
# make room around them.
proc lane_rows {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $site [$row getOrient]]
    }
    return $rows
}

# Occupied spans of a row: fixed cells and hard blockages
proc lane_row_obstacles {y height} {
    set block [ord::get_db_block]
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $y + $height && [$box yMax] > $y} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        if {[$box yMin] < $y + $height && [$box yMax] > $y} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

# Nearest free left edge in a row for a cell of the given width, or {}
proc lane_row_slot {segments spans left width} {
    set best {}
    foreach segment $segments {
        lassign $segment x0 x1 site
        # Free gaps of the segment between the occupied spans
        set cursor $x0
        set gaps {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span a b
            if {$b <= $cursor || $a >= $x1} {
                set cursor [expr {max($cursor, min($b, $x1))}]
                continue
            }
            if {$a > $cursor} {
                lappend gaps [list $cursor $a]
            }
            set cursor [expr {max($cursor, $b)}]
        }
        if {$cursor < $x1} {
            lappend gaps [list $cursor $x1]
        }
        foreach gap $gaps {
            lassign $gap a b
            # Sites of the segment inside the gap
            set first [expr {$x0 + int(ceil(($a - $x0) / double($site))) * $site}]
            set last [expr {$x0 + int(floor(($b - $width - $x0) / double($site))) * $site}]
            if {$last < $first} {
                continue
            }
            set x [expr {$x0 + int(round(($left - $x0) / double($site))) * $site}]
            set x [expr {min(max($x, $first), $last)}]
            if {$best eq {} || abs($x - $left) < abs([lindex $best 0] - $left)} {
                set best [list $x $segment]
            }
        }
    }
    return $best
}

# One cell on the free sites nearest its place, in its row or up to four rows above
proc lane_put {inst x wanted} {
    set ys $::lane_row_ys
    set width [[$inst getMaster] getWidth]
    set left [expr {$x - $width / 2}]
    set best {}
    for {set row $wanted} {$row < $wanted + 5 && $row < [llength $ys]} {incr row} {
        set y [lindex $ys $row]
        set slot [lane_row_slot [dict get $::lane_rows $y] [dict get $::lane_spans $y] $left $width]
        if {$slot eq {}} {
            continue
        }
        set cost [expr {abs([lindex $slot 0] - $left) + ($row - $wanted) * $::row_height}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost [lindex $slot 0] $y [lindex $slot 1 3]]
        }
    }
    if {$best eq {}} {
        utl::error FLW 946 "no free sites for [$inst getName] within five rows of its place"
    }
    lassign $best cost left y orient
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    dict lappend ::lane_spans $y [list $left [expr {$left + $width}]]
    set ::lane_fix_worst [expr {max($::lane_fix_worst, $cost)}]
    return [lsearch -exact $ys $y]
}

# The cells of a cone on the way from its flop to its port, port driver first
proc lane_path {cone} {
    set path [list [lindex $cone end]]
    while {[llength $path] < [llength $cone]} {
        set net [[[lindex $path end] getFirstOutput] getNet]
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $cone [$iterm getInst]] >= 0} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        lappend path $next
    }
    return [lreverse $path]
}

# The gates row by row from the port drivers up; then the flops, those of the
# enables and the strobe first, since they close the window's setup side, each
# in the row above its last gate; then the enables' select inverters; then
# each isolation buffer beside the cell that drives it.
proc lane_fix {cones} {
    set block [ord::get_db_block]
    set ::lane_rows [lane_rows]
    set ::lane_row_ys [lsort -integer [dict keys $::lane_rows]]
    set ::lane_spans [dict create]
    foreach y $::lane_row_ys {
        dict set ::lane_spans $y [lane_row_obstacles $y $::row_height]
    }
    set ::lane_fix_worst 0
    set gates {}
    set flops {}
    set sides {}
    foreach entry $cones {
        lassign $entry cone x y port
        set path [lane_path $cone]
        set level 0
        foreach inst [lrange $path 0 end-1] {
            lappend gates [list $level $x $inst]
            incr level
        }
        set rank [expr {[regexp {^(dq_oe|dqs_oe|dqs_out)\[} $port] ? 0 : 1}]
        lappend flops [list $rank $x [lindex $path end] $level]
        foreach inst $cone {
            if {[lsearch -exact $path $inst] < 0} {
                lappend sides [list $x $inst]
            }
        }
    }
    set fixed 0
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $gates]] {
        lassign $item level x inst
        lane_put $inst $x $level
        incr fixed
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
        lassign $item rank x inst level
        lane_put $inst $x $level
        incr fixed
    }
    foreach item $sides {
        lassign $item x inst
        lane_put $inst $x 1
        incr fixed
    }
    # Isolation buffers, beside the cone cell whose net they load
    foreach entry $cones {
        foreach inst [lindex $entry 0] {
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [string match lane_isolation_* [$load getName]]} {
                    set box [$inst getBBox]
                    set row [lsearch -exact $::lane_row_ys [$box yMin]]
                    lane_put $load [expr {([$box xMin] + [$box xMax]) / 2}] $row
                    incr fixed
                }
            }
        }
    }
    utl::info FLW 947 [format "lane outputs: %d cells fixed, the farthest %.2f um from its place" \
        $fixed [expr {$::lane_fix_worst / double([$block getDbUnitsPerMicron])}]]
}

# Each cone as one timing unit, once the chains are stitched
#
# Every lane output leaves through one stage and the same port driver, so that
# DQ, DM, the enables and DQS arrive together: a buffer behind each DQ flop,
# the mask's inverter, and an AND gate for each enable in place of the NOR with
# an inverted input that synthesis chose, whose slow rise put the enables
# 0.3 ns behind the data at the slow corner. The AND is the kit's and2_1: into
# the port driver's input it is about 25 ps faster at the slow corner than
# and2_2, and the enables were still the latest outputs of every lane at
# global route of run 17's trial. The strobe path has one buffer
# more, which centres the data in the window's limits of 0.18 ns after and
# 0.35 ns before the strobe. Other loads are isolated, and the cone's cells and
# nets are kept from repair: hold repair once put a 0.6 ns delay cell on some
# bits of a lane and not on others (run 8).
set ::lane_port_driver sg13g2_buf_4
set ::lane_stage_buffer sg13g2_buf_2
set ::lane_cells 0

proc lane_cell {master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "lane_stage_$::lane_cells"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::lane_cells
    return $inst
}

# A buffer in front of the port driver's input
proc lane_stage {port_driver x y} {
    set input [$port_driver findITerm A]
    set net [$input getNet]
    set buffer [lane_cell $::lane_stage_buffer $x $y]
    set output [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_net"]
    $input disconnect
    $input connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $buffer
}

# !A & B_N as an AND of B_N with A inverted
proc lane_and {gate x y} {
    set select [[$gate findITerm A] getNet]
    set data [[$gate findITerm B_N] getNet]
    set result [[$gate findITerm Y] getNet]
    odb::dbInst_destroy $gate
    set inverter [lane_cell sg13g2_inv_1 $x $y]
    set inverted [odb::dbNet_create [ord::get_db_block] "[$inverter getName]_net"]
    [$inverter findITerm A] connect $select
    [$inverter findITerm Y] connect $inverted
    set and [lane_cell sg13g2_and2_1 $x $y]
    [$and findITerm A] connect $data
    [$and findITerm B] connect $inverted
    [$and findITerm X] connect $result
    return [list $and $inverter]
}

proc lane_seal {} {
    set driver_master [[ord::get_db] findMaster $::lane_port_driver]
    set sealed_nets 0
    set cones {}
    foreach entry $::lane_cones {
        lassign $entry port cone x y
        set port_driver [lindex $cone 0]
        set flop [lindex $cone end]
        set masters [lmap inst $cone {[$inst getMaster] getName}]
        if {![string match sg13g2_buf_* [lindex $masters 0]]} {
            utl::error FLW 944 "$port is driven by [lindex $masters 0], not a buffer"
        }
        $port_driver swapMaster $driver_master
        set stage_y [expr {$y + $::row_height}]
        switch -regexp -- "$port [llength $cone] [lindex $masters 1]" {
            {^dq_out\[\d+\] 2 } {
                set cone [list $port_driver [lane_stage $port_driver $x $stage_y] $flop]
            }
            {^dqs_out\[\d+\] 2 } {
                set first [lane_stage $port_driver $x $stage_y]
                set cone [list $port_driver $first [lane_stage $first $x $stage_y] $flop]
            }
            {^dm_out\[\d+\] 3 sg13g2_inv_} {
            }
            {^(dq_oe|dqs_oe)\[\d+\] 3 sg13g2_nor2b_} {
                set cone [list $port_driver {*}[lane_and [lindex $cone 1] $x $stage_y] $flop]
            }
            default {
                utl::error FLW 945 "$port: unexpected launch cone [join $masters { <- }]"
            }
        }
        lappend cones [list $cone $x $y $port]
    }
    foreach entry $cones {
        lassign $entry cone x y
        foreach inst $cone {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                isolate [$output getNet] $cone $x $y
            }
        }
    }

    # Supplies first: global_connect skips cells kept from repair
    global_connect
    foreach entry $cones {
        set cone [lindex $entry 0]
        foreach inst $cone {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                [$output getNet] setDoNotTouch 1
                incr sealed_nets
            }
            if {$inst ne [lindex $cone end]} {
                $inst setDoNotTouch 1
            }
        }
    }
    lane_fix $cones
    utl::info FLW 942 "lane outputs: $::isolated other loads put behind a buffer"
    utl::info FLW 943 "lane outputs: [llength $cones] port drivers made $::lane_port_driver, $::lane_cells cells added, $sealed_nets nets kept from repair"
}

set moved 0
set ::lane_cones {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(dq_out|dm_out|dq_oe|dqs_oe|dqs_out)\[} [$bterm getName]]} {
        continue
    }
    set cone [launch_cone [$bterm getNet]]
    if {$cone eq {}} {
        utl::error FLW 940 "no launch flop found behind [$bterm getName]"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]

    # Gates in the first rows, the flop above them
    set row 1
    foreach inst $cone {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$x - $width / 2}] [expr {$core_bottom + $row * $row_height}]
        incr row
        incr moved
    }
    lappend ::lane_cones [list [$bterm getName] $cone $x [expr {$core_bottom + $row * $row_height}]]
}
utl::info FLW 941 "lane outputs: $moved launch cells moved beside their pins"
